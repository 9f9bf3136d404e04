// Page packer: header, payload, padding and CRC trailer onto the serializer port.
// A page starts when the root offers a cluster or the marker of the frame at the head
// of the records, and the stop bit is decided then. The payload takes clusters as they come
// and turns to padding when the frame's marker arrives. After a stop page the marker is
// dropped and the frame released, and a page without the stop bit leaves the marker in
// place, so the next page is the frame's empty stop page.
module hpf_page_packer
  import hpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   root_valid,
  input  logic [ENTRY_WIDTH-1:0] root_word,
  output logic                   root_pop,
  input  logic [7:0]             link_id,
  input  logic [31:0]            head_orbit,
  input  logic [11:0]            head_crossing,
  input  logic [PORT_COUNT-1:0]  head_drop_flags,
  input  logic                   head_downlink_reset,
  input  logic                   head_merged,
  input  logic                   head_stop_ready,
  input  logic [15:0]            page_count,
  input  logic [31:0]            page_sequence,
  input  logic [31:0]            frame_sequence,
  output logic                   cluster_sent,
  output logic                   page_done,
  output logic                   frame_release,
  output logic [WORD_WIDTH-1:0]  ser_data,
  output logic                   ser_valid,
  output logic                   ser_start
);

  // Input buffer behind the root
  logic [1:0]             input_count;
  logic [ENTRY_WIDTH-1:0] input_first;
  logic [ENTRY_WIDTH-1:0] input_second;
  logic                   input_pop;

  assign root_pop = root_valid && input_count != 2'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_count <= 2'd0;
    end else begin
      input_count <= input_count + 2'(root_pop) - 2'(input_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (input_count == 2'd2) begin
      if (input_pop) begin
        input_first <= input_second;
      end
    end else if (input_count == 2'd0 || input_pop) begin
      input_first <= root_word;
    end
    if (input_count == 2'd1 && !input_pop) begin
      input_second <= root_word;
    end
  end

  logic head_cluster;
  logic head_marker;

  assign head_cluster = input_count != 2'd0 && !input_first[MARKER_BIT];
  assign head_marker = input_count != 2'd0 && input_first[MARKER_BIT];

  // Page sequencing
  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    PADDING,
    TRAILER
  } state_t;

  state_t                      state;
  logic [PAGE_INDEX_WIDTH-1:0] word_index;
  logic                        page_stop;
  logic                        page_padded;
  logic                        marker_owed;
  logic [PORT_COUNT-1:0]       page_drop_flags;
  logic                        page_downlink_reset;
  logic                        page_merged;
  logic [WORD_WIDTH-1:0]       crc;

  logic                  start_page;
  logic                  drop_owed_marker;
  logic                  out_valid;
  logic                  out_start;
  logic [WORD_WIDTH-1:0] out_word;
  logic [WORD_WIDTH-1:0] header_word;

  always_comb begin
    case (word_index[3:0])
      4'd1: header_word = head_orbit;
      4'd2: header_word = {page_count, 4'h0, head_crossing};
      4'd3: header_word = {page_drop_flags, 13'h0, page_downlink_reset, page_merged, page_stop};
      4'd4: header_word = page_sequence;
      4'd5: header_word = frame_sequence;
      default: header_word = '0;
    endcase
  end

  always_comb begin
    start_page = 1'b0;
    drop_owed_marker = 1'b0;
    out_valid = 1'b0;
    out_start = 1'b0;
    out_word = PADDING_WORD;
    input_pop = 1'b0;
    cluster_sent = 1'b0;
    page_done = 1'b0;
    frame_release = 1'b0;
    /* verilator lint_off CASEINCOMPLETE */
    case (state)
      IDLE: begin
        if (head_marker && marker_owed) begin
          drop_owed_marker = 1'b1;
          input_pop = 1'b1;
        end else if (input_count != 2'd0) begin
          start_page = 1'b1;
          out_valid = 1'b1;
          out_start = 1'b1;
          out_word = {HEADER_VERSION, HEADER_LENGTH, 8'h00, link_id};
        end
      end
      HEADER: begin
        out_valid = 1'b1;
        out_word = header_word;
      end
      PAYLOAD: begin
        if (head_cluster) begin
          out_valid = 1'b1;
          out_word = input_first[WORD_WIDTH-1:0];
          input_pop = 1'b1;
          cluster_sent = 1'b1;
        end else if (head_marker) begin
          out_valid = 1'b1;
        end
      end
      PADDING: begin
        out_valid = 1'b1;
      end
      TRAILER: begin
        out_valid = 1'b1;
        out_word = ~crc;
        page_done = 1'b1;
        frame_release = page_stop;
        input_pop = page_stop && page_padded;
      end
    endcase
    /* verilator lint_on CASEINCOMPLETE */
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      word_index <= '0;
      page_stop <= 1'b0;
      page_padded <= 1'b0;
      marker_owed <= 1'b0;
      page_drop_flags <= '0;
      page_downlink_reset <= 1'b0;
      page_merged <= 1'b0;
    end else begin
      /* verilator lint_off CASEINCOMPLETE */
      case (state)
        IDLE: begin
          if (drop_owed_marker) begin
            marker_owed <= 1'b0;
          end
          if (start_page) begin
            state <= HEADER;
            word_index <= 11'd1;
            page_stop <= head_stop_ready;
            page_padded <= 1'b0;
            page_drop_flags <= head_drop_flags;
            page_downlink_reset <= head_downlink_reset;
            page_merged <= head_merged;
          end
        end
        HEADER: begin
          word_index <= word_index + 1'b1;
          if (word_index == LAST_HEADER_INDEX) begin
            state <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (out_valid) begin
            word_index <= word_index + 1'b1;
            if (word_index == LAST_PAYLOAD_INDEX) begin
              state <= TRAILER;
            end else if (head_marker) begin
              state <= PADDING;
            end
          end
          if (head_marker) begin
            page_padded <= 1'b1;
          end
        end
        PADDING: begin
          word_index <= word_index + 1'b1;
          if (word_index == LAST_PAYLOAD_INDEX) begin
            state <= TRAILER;
          end
        end
        TRAILER: begin
          state <= IDLE;
          // A stop page filled with clusters ends before its marker arrives
          if (page_stop && !page_padded) begin
            marker_owed <= 1'b1;
          end
        end
      endcase
      /* verilator lint_on CASEINCOMPLETE */
    end
  end

  // The CRC follows the output register, so it stays off the word select path
  hpf_crc32 u_crc32 (
    .clk (clk),
    .enable (ser_valid),
    .restart (ser_start),
    .data (ser_data),
    .crc (crc)
  );

  // Output register, zero while no word is valid
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ser_data <= '0;
      ser_valid <= 1'b0;
      ser_start <= 1'b0;
    end else begin
      ser_valid <= out_valid;
      ser_start <= out_start;
      ser_data <= out_valid ? out_word : '0;
    end
  end

endmodule
