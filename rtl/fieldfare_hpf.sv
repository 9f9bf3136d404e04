// Fieldfare-HPF heartbeat packet former
module fieldfare_hpf
  import hpf_pkg::*;
#(
  // Head buffer entries a port, 4 to 12
  parameter int HEAD_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         dl_clk,
  input  logic         core_rst_n,
  input  logic         dl_rst_n,
  input  logic [15:0]  cl_valid,
  input  logic [511:0] cl_data,
  output logic [15:0]  cl_throttle,
  output logic [31:0]  ser_data,
  output logic         ser_valid,
  output logic         ser_start,
  input  logic [15:0]  dl_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_reset_n;
  logic dl_core_reset_n;

  hpf_reset_sync u_core_reset_sync (
    .clk (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode (test_mode),
    .reset_n_out (core_reset_n)
  );

  hpf_reset_sync u_dl_core_reset_sync (
    .clk (dl_clk),
    .reset_n_in (core_rst_n),
    .test_mode (test_mode),
    .reset_n_out (dl_core_reset_n)
  );

  // Downlink, configuration and frame records
  logic                       downlink_write;
  logic [EVENT_WIDTH-1:0]     downlink_word;
  logic                       downlink_released;
  logic                       event_valid;
  logic [EVENT_WIDTH-1:0]     event_word;
  logic [7:0]                 link_id;
  logic [PORT_COUNT-1:0]      port_enable;
  logic [OCCUPANCY_WIDTH-1:0] watermark [PORT_COUNT];

  hpf_downlink_rx u_downlink_rx (
    .dl_clk (dl_clk),
    .reset_n (dl_core_reset_n),
    .dl_rst_n (dl_rst_n),
    .dl_data (dl_data),
    .event_write (downlink_write),
    .event_word (downlink_word),
    .downlink_released (downlink_released)
  );

  hpf_downlink_fifo u_downlink_fifo (
    .dl_clk (dl_clk),
    .dl_reset_n (dl_core_reset_n),
    .write (downlink_write),
    .write_word (downlink_word),
    .core_clk (core_clk),
    .core_reset_n (core_reset_n),
    .event_valid (event_valid),
    .event_word (event_word)
  );

  hpf_config u_config (
    .clk (core_clk),
    .reset_n (core_reset_n),
    .event_valid (event_valid),
    .event_word (event_word),
    .link_id (link_id),
    .port_enable (port_enable),
    .watermark (watermark)
  );

  logic                  frame_close;
  logic [PORT_COUNT-1:0] accept_strobe;
  logic [PORT_COUNT-1:0] drop_strobe;
  logic                  cluster_sent;
  logic                  page_done;
  logic                  frame_release;
  logic [31:0]           head_orbit;
  logic [11:0]           head_crossing;
  logic [PORT_COUNT-1:0] head_drop_flags;
  logic                  head_downlink_reset;
  logic                  head_merged;
  logic                  head_stop_ready;
  logic [15:0]           page_count;
  logic [31:0]           page_sequence;
  logic [31:0]           frame_sequence;

  hpf_timing_unit u_timing_unit (
    .clk (core_clk),
    .reset_n (core_reset_n),
    .event_valid (event_valid),
    .event_word (event_word),
    .downlink_released (downlink_released),
    .accept_strobe (accept_strobe),
    .drop_strobe (drop_strobe),
    .cluster_sent (cluster_sent),
    .page_done (page_done),
    .frame_release (frame_release),
    .frame_close (frame_close),
    .head_orbit (head_orbit),
    .head_crossing (head_crossing),
    .head_drop_flags (head_drop_flags),
    .head_downlink_reset (head_downlink_reset),
    .head_merged (head_merged),
    .head_stop_ready (head_stop_ready),
    .page_count (page_count),
    .page_sequence (page_sequence),
    .frame_sequence (frame_sequence)
  );

  // Ports: ingress in the west strip, head buffer beside the bank's read control
  logic [PORT_COUNT-1:0]       ingress_valid;
  logic [WORD_WIDTH-1:0]       ingress_word [PORT_COUNT];
  logic [PORT_COUNT-1:0]       ingress_grant;
  logic [PORT_COUNT-1:0]       write_event;
  logic [PORT_COUNT-1:0]       frame_end;
  logic [PORT_COUNT-1:0]       read_strobe;
  logic [PORT_COUNT-1:0]       buffer_write;
  logic [PORT_COUNT-1:0]       buffer_marker;
  logic [HEAD_COUNT_WIDTH-1:0] buffer_count [PORT_COUNT];
  logic [WORD_WIDTH-1:0]       bank_read_data [BANK_COUNT];
  logic [PORT_COUNT-1:0]       leaf_valid;
  logic [ENTRY_WIDTH-1:0]      leaf_word [PORT_COUNT];
  logic [PORT_COUNT-1:0]       leaf_empty;
  logic [PORT_COUNT-1:0]       leaf_pop;

  for (genvar port = 0; port < PORT_COUNT; port++) begin : g_port
    hpf_ingress #(
      .PORT (port)
    ) u_ingress (
      .clk (core_clk),
      .reset_n (core_reset_n),
      .cl_valid (cl_valid[port]),
      .cl_data (cl_data[WORD_WIDTH*port +: WORD_WIDTH]),
      .port_enable (port_enable[port]),
      .watermark (watermark[port]),
      .frame_close (frame_close),
      .grant (ingress_grant[port]),
      .read_strobe (read_strobe[port]),
      .head_valid (ingress_valid[port]),
      .head_word (ingress_word[port]),
      .write_event (write_event[port]),
      .frame_end (frame_end[port]),
      .accept_strobe (accept_strobe[port]),
      .drop_strobe (drop_strobe[port]),
      .throttle (cl_throttle[port])
    );

    hpf_head_buffer #(
      .DEPTH (HEAD_DEPTH)
    ) u_head_buffer (
      .clk (core_clk),
      .reset_n (core_reset_n),
      .scan_en (scan_en),
      .write_valid (buffer_write[port]),
      .write_marker (buffer_marker[port]),
      .write_data (bank_read_data[port / 2]),
      .pop (leaf_pop[port]),
      .head_valid (leaf_valid[port]),
      .head_word (leaf_word[port]),
      .count (buffer_count[port])
    );
  end

  // Banks: ports 2b and 2b+1 share bank b
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    logic                        write_valid;
    logic                        write_region;
    logic [WORD_WIDTH-1:0]       write_word;
    logic                        write_enable;
    logic [REGION_INDEX_WIDTH:0] write_address;
    logic                        read_enable;
    logic [REGION_INDEX_WIDTH:0] read_address;

    hpf_pair_arbiter u_pair_arbiter (
      .clk (core_clk),
      .reset_n (core_reset_n),
      .head_valid (ingress_valid[2*bank +: 2]),
      .even_word (ingress_word[2*bank]),
      .odd_word (ingress_word[2*bank + 1]),
      .grant (ingress_grant[2*bank +: 2]),
      .write_valid (write_valid),
      .write_region (write_region),
      .write_word (write_word)
    );

    hpf_bank_write u_bank_write (
      .clk (core_clk),
      .reset_n (core_reset_n),
      .write_valid (write_valid),
      .write_region (write_region),
      .write_enable (write_enable),
      .write_address (write_address)
    );

    hpf_bank_ram u_bank_ram (
      .clk (core_clk),
      .write_enable (write_enable),
      .write_address (write_address),
      .write_data (write_word),
      .read_enable (read_enable),
      .read_address (read_address),
      .read_data (bank_read_data[bank])
    );

    hpf_read_control #(
      .HEAD_DEPTH (HEAD_DEPTH)
    ) u_read_control (
      .clk (core_clk),
      .reset_n (core_reset_n),
      .write_event (write_event[2*bank +: 2]),
      .frame_end (frame_end[2*bank +: 2]),
      .even_count (buffer_count[2*bank]),
      .odd_count (buffer_count[2*bank + 1]),
      .read_enable (read_enable),
      .read_address (read_address),
      .buffer_write (buffer_write[2*bank +: 2]),
      .buffer_marker (buffer_marker[2*bank +: 2]),
      .read_strobe (read_strobe[2*bank +: 2]),
      .subtree_empty (leaf_empty[2*bank +: 2])
    );
  end

  // Merge tree. Level-1 node 5 (bank 5, east strip) and level-2 node 3 (banks 6
  // and 7, east strip) reach their parents in the hub through registered
  // links, because their pop loops would otherwise cross the die twice in a cycle.
  localparam logic [7:0] LEVEL1_LINKS = 8'b0010_0000;
  localparam logic [3:0] LEVEL2_LINKS = 4'b1000;

  logic [7:0]             level1_valid;
  logic [ENTRY_WIDTH-1:0] level1_word [8];
  logic [7:0]             level1_empty;
  logic [7:0]             level1_pop;
  logic [3:0]             level2_valid;
  logic [ENTRY_WIDTH-1:0] level2_word [4];
  logic [3:0]             level2_empty;
  logic [3:0]             level2_pop;
  logic [1:0]             level3_valid;
  logic [ENTRY_WIDTH-1:0] level3_word [2];
  logic [1:0]             level3_empty;
  logic [1:0]             level3_pop;
  logic                   root_valid;
  logic [ENTRY_WIDTH-1:0] root_word;
  logic                   root_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   root_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar node = 0; node < 8; node++) begin : g_level1
    logic                   head_valid;
    logic [ENTRY_WIDTH-1:0] head_word;
    logic                   head_empty;
    logic                   head_pop;

    hpf_merge_node u_node (
      .clk (core_clk),
      .reset_n (core_reset_n),
      .left_valid (leaf_valid[2*node]),
      .left_word (leaf_word[2*node]),
      .left_empty (leaf_empty[2*node]),
      .right_valid (leaf_valid[2*node + 1]),
      .right_word (leaf_word[2*node + 1]),
      .right_empty (leaf_empty[2*node + 1]),
      .left_pop (leaf_pop[2*node]),
      .right_pop (leaf_pop[2*node + 1]),
      .head_valid (head_valid),
      .head_word (head_word),
      .head_pop (head_pop),
      .subtree_empty (head_empty)
    );

    if (LEVEL1_LINKS[node]) begin : g_link
      hpf_merge_link u_link (
        .clk (core_clk),
        .reset_n (core_reset_n),
        .child_valid (head_valid),
        .child_word (head_word),
        .child_empty (head_empty),
        .child_pop (head_pop),
        .head_valid (level1_valid[node]),
        .head_word (level1_word[node]),
        .head_pop (level1_pop[node]),
        .subtree_empty (level1_empty[node])
      );
    end else begin : g_wire
      assign level1_valid[node] = head_valid;
      assign level1_word[node] = head_word;
      assign level1_empty[node] = head_empty;
      assign head_pop = level1_pop[node];
    end
  end

  for (genvar node = 0; node < 4; node++) begin : g_level2
    logic                   head_valid;
    logic [ENTRY_WIDTH-1:0] head_word;
    logic                   head_empty;
    logic                   head_pop;

    hpf_merge_node u_node (
      .clk (core_clk),
      .reset_n (core_reset_n),
      .left_valid (level1_valid[2*node]),
      .left_word (level1_word[2*node]),
      .left_empty (level1_empty[2*node]),
      .right_valid (level1_valid[2*node + 1]),
      .right_word (level1_word[2*node + 1]),
      .right_empty (level1_empty[2*node + 1]),
      .left_pop (level1_pop[2*node]),
      .right_pop (level1_pop[2*node + 1]),
      .head_valid (head_valid),
      .head_word (head_word),
      .head_pop (head_pop),
      .subtree_empty (head_empty)
    );

    if (LEVEL2_LINKS[node]) begin : g_link
      hpf_merge_link u_link (
        .clk (core_clk),
        .reset_n (core_reset_n),
        .child_valid (head_valid),
        .child_word (head_word),
        .child_empty (head_empty),
        .child_pop (head_pop),
        .head_valid (level2_valid[node]),
        .head_word (level2_word[node]),
        .head_pop (level2_pop[node]),
        .subtree_empty (level2_empty[node])
      );
    end else begin : g_wire
      assign level2_valid[node] = head_valid;
      assign level2_word[node] = head_word;
      assign level2_empty[node] = head_empty;
      assign head_pop = level2_pop[node];
    end
  end

  for (genvar node = 0; node < 2; node++) begin : g_level3
    hpf_merge_node u_node (
      .clk (core_clk),
      .reset_n (core_reset_n),
      .left_valid (level2_valid[2*node]),
      .left_word (level2_word[2*node]),
      .left_empty (level2_empty[2*node]),
      .right_valid (level2_valid[2*node + 1]),
      .right_word (level2_word[2*node + 1]),
      .right_empty (level2_empty[2*node + 1]),
      .left_pop (level2_pop[2*node]),
      .right_pop (level2_pop[2*node + 1]),
      .head_valid (level3_valid[node]),
      .head_word (level3_word[node]),
      .head_pop (level3_pop[node]),
      .subtree_empty (level3_empty[node])
    );
  end

  hpf_merge_node u_root (
    .clk (core_clk),
    .reset_n (core_reset_n),
    .left_valid (level3_valid[0]),
    .left_word (level3_word[0]),
    .left_empty (level3_empty[0]),
    .right_valid (level3_valid[1]),
    .right_word (level3_word[1]),
    .right_empty (level3_empty[1]),
    .left_pop (level3_pop[0]),
    .right_pop (level3_pop[1]),
    .head_valid (root_valid),
    .head_word (root_word),
    .head_pop (root_pop),
    .subtree_empty (root_empty)
  );

  // Pages
  hpf_page_packer u_page_packer (
    .clk (core_clk),
    .reset_n (core_reset_n),
    .root_valid (root_valid),
    .root_word (root_word),
    .root_pop (root_pop),
    .link_id (link_id),
    .head_orbit (head_orbit),
    .head_crossing (head_crossing),
    .head_drop_flags (head_drop_flags),
    .head_downlink_reset (head_downlink_reset),
    .head_merged (head_merged),
    .head_stop_ready (head_stop_ready),
    .page_count (page_count),
    .page_sequence (page_sequence),
    .frame_sequence (frame_sequence),
    .cluster_sent (cluster_sent),
    .page_done (page_done),
    .frame_release (frame_release),
    .ser_data (ser_data),
    .ser_valid (ser_valid),
    .ser_start (ser_start)
  );

endmodule
