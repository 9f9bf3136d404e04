// Frame records, frame close and the page header fields.
// A trigger closes the open frame and opens the next record, or is merged into the open
// frame when four records are held. Accept and drop strobes reach the records through a
// short pipeline, and a slot pointer runs along it so that each strobe lands in the frame
// that was open when its word was sampled. A record is marked closed only when the last
// accept strobe of its frame has been counted.
module hpf_timing_unit
  import hpf_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         event_valid,
  input  logic [EVENT_WIDTH-1:0]       event_word,
  input  logic                         downlink_released,
  input  logic [PORT_COUNT-1:0]        accept_strobe,
  input  logic [PORT_COUNT-1:0]        drop_strobe,
  input  logic                         cluster_sent,
  input  logic                         page_done,
  input  logic                         frame_release,
  output logic                         frame_close,
  output logic [31:0]                  head_orbit,
  output logic [11:0]                  head_crossing,
  output logic [PORT_COUNT-1:0]        head_drop_flags,
  output logic                         head_downlink_reset,
  output logic                         head_merged,
  output logic                         head_stop_ready,
  output logic [15:0]                  page_count,
  output logic [31:0]                  page_sequence,
  output logic [31:0]                  frame_sequence
);

  localparam int SLOT_WIDTH = $clog2(FRAME_SLOTS);

  // Downlink reset seen from the core
  logic downlink_released_sync;
  logic downlink_in_reset;

  hpf_sync #(
    .WIDTH (1),
    .RESET_VALUE (1'b1)
  ) u_downlink_reset_sync (
    .clk (clk),
    .reset_n (reset_n),
    .data_in (downlink_released),
    .data_out (downlink_released_sync)
  );

  assign downlink_in_reset = !downlink_released_sync;

  // Open and release
  logic [SLOT_WIDTH-1:0] open_slot;
  logic [SLOT_WIDTH-1:0] head_slot;
  logic [2:0]            held_count;
  logic                  trigger;
  logic                  open_frame;
  logic                  merge_trigger;
  logic [SLOT_WIDTH-1:0] new_slot;

  assign trigger = event_valid && event_word[EVENT_TRIGGER_BIT];
  assign open_frame = trigger && held_count != 3'(FRAME_SLOTS);
  assign merge_trigger = trigger && held_count == 3'(FRAME_SLOTS);
  assign new_slot = open_slot + 1'b1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open_slot <= '0;
      head_slot <= '0;
      held_count <= 3'd1;
      frame_close <= 1'b0;
    end else begin
      open_slot <= open_slot + SLOT_WIDTH'(open_frame);
      head_slot <= head_slot + SLOT_WIDTH'(frame_release);
      held_count <= held_count + 3'(open_frame) - 3'(frame_release);
      frame_close <= open_frame;
    end
  end

  // Strobe pipeline: ingress register, input register here, then the count adder
  logic [SLOT_WIDTH-1:0] sample_slot;
  logic [SLOT_WIDTH-1:0] ingress_slot;
  logic [SLOT_WIDTH-1:0] strobe_slot;
  logic [SLOT_WIDTH-1:0] count_slot;
  logic [PORT_COUNT-1:0] accept_input;
  logic [PORT_COUNT-1:0] drop_input;
  logic [4:0]            accept_total;

  assign accept_total = 5'($countones(accept_input));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_slot <= '0;
      ingress_slot <= '0;
      strobe_slot <= '0;
      count_slot <= '0;
      accept_input <= '0;
      drop_input <= '0;
    end else begin
      sample_slot <= open_slot;
      ingress_slot <= sample_slot;
      strobe_slot <= ingress_slot;
      count_slot <= strobe_slot;
      accept_input <= accept_strobe;
      drop_input <= drop_strobe;
    end
  end

  // Records
  logic [31:0]                  orbit [FRAME_SLOTS];
  logic [11:0]                  crossing [FRAME_SLOTS];
  logic [PORT_COUNT-1:0]        drop_flags [FRAME_SLOTS];
  logic [FRAME_SLOTS-1:0]       downlink_flag;
  logic [FRAME_SLOTS-1:0]       merged;
  logic [FRAME_SLOTS-1:0]       closed;
  logic [FRAME_COUNT_WIDTH-1:0] outstanding [FRAME_SLOTS];

  for (genvar slot = 0; slot < FRAME_SLOTS; slot++) begin : g_slot
    logic       opening;
    logic [4:0] added;
    logic       sent;
    logic [5:0] change;

    assign opening = open_frame && new_slot == SLOT_WIDTH'(slot);
    assign added = strobe_slot == SLOT_WIDTH'(slot) ? accept_total : '0;
    assign sent = cluster_sent && head_slot == SLOT_WIDTH'(slot);

    // Signed change of the count, registered so that the 24-bit adder starts from flops
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        change <= '0;
      end else begin
        change <= {1'b0, added} - 6'(sent);
      end
    end

    // Outstanding clusters: accepted for the frame and not yet sent
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        orbit[slot] <= '0;
        crossing[slot] <= '0;
        drop_flags[slot] <= '0;
        downlink_flag[slot] <= 1'b0;
        merged[slot] <= 1'b0;
        closed[slot] <= 1'b0;
        outstanding[slot] <= '0;
      end else if (opening) begin
        orbit[slot] <= event_word[43:12];
        crossing[slot] <= event_word[11:0];
        drop_flags[slot] <= '0;
        downlink_flag[slot] <= downlink_in_reset;
        merged[slot] <= 1'b0;
        closed[slot] <= 1'b0;
        outstanding[slot] <= '0;
      end else begin
        if (strobe_slot == SLOT_WIDTH'(slot)) begin
          drop_flags[slot] <= drop_flags[slot] | drop_input;
        end
        if (downlink_in_reset && open_slot == SLOT_WIDTH'(slot)) begin
          downlink_flag[slot] <= 1'b1;
        end
        if (merge_trigger && open_slot == SLOT_WIDTH'(slot)) begin
          merged[slot] <= 1'b1;
        end
        // The count pipeline has moved on, so the last strobe of this frame is counted now
        if (count_slot == SLOT_WIDTH'(slot) && strobe_slot != count_slot) begin
          closed[slot] <= 1'b1;
        end
        outstanding[slot] <= outstanding[slot] + {{(FRAME_COUNT_WIDTH - 6){change[5]}}, change};
      end
    end
  end

  // Head record, as the packer sees it
  assign head_orbit = orbit[head_slot];
  assign head_crossing = crossing[head_slot];
  assign head_drop_flags = drop_flags[head_slot];
  assign head_downlink_reset = downlink_flag[head_slot];
  assign head_merged = merged[head_slot];
  assign head_stop_ready = closed[head_slot] && outstanding[head_slot] <= PAYLOAD_WORDS;

  // Page and frame numbering
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      page_count <= '0;
      page_sequence <= '0;
      frame_sequence <= '0;
    end else begin
      if (frame_release) begin
        page_count <= '0;
      end else if (page_done) begin
        page_count <= page_count + 1'b1;
      end
      page_sequence <= page_sequence + 32'(page_done);
      frame_sequence <= frame_sequence + 32'(frame_release);
    end
  end

endmodule
