// Cluster input port: acceptance, skid buffer, occupancy, throttle and frame boundaries.
// A word sampled at one edge is accepted or dropped in the following cycle, and an
// accepted word is offered to the pair arbiter in that same cycle, from the skid buffer
// when older words still wait there. The boundary queue keeps the accepted count at each
// frame close. Once the written count has reached the oldest boundary, the frame end is
// sent, and a write sent in the same cycle belongs to a later frame.
module hpf_ingress
  import hpf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       cl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_WIDTH-1:0]      cl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       port_enable,
  input  logic [OCCUPANCY_WIDTH-1:0] watermark,
  input  logic                       frame_close,
  input  logic                       grant,
  input  logic                       read_strobe,
  output logic                       head_valid,
  output logic [WORD_WIDTH-1:0]      head_word,
  output logic                       write_event,
  output logic                       frame_end,
  output logic                       accept_strobe,
  output logic                       drop_strobe,
  output logic                       throttle
);

  localparam logic [3:0] PORT_NUMBER = 4'(PORT);

  logic                       input_valid;
  logic [WORD_WIDTH-1:0]      input_word;
  logic [1:0]                 skid_count;
  logic [WORD_WIDTH-1:0]      skid_first;
  logic [WORD_WIDTH-1:0]      skid_second;
  logic [OCCUPANCY_WIDTH-1:0] occupancy;
  logic [7:0]                 accepted_count;
  logic [7:0]                 written_count;
  logic [7:0]                 boundary [BOUNDARY_DEPTH];
  logic [1:0]                 boundary_read;
  logic [1:0]                 boundary_write;
  logic [2:0]                 boundary_count;

  // Input register, and a local copy of the port enable so the configuration stays off the write path.
  // The throttle takes the enable straight from the register, so both change at the same edge.
  logic enabled;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      enabled <= 1'b1;
    end else begin
      input_valid <= cl_valid;
      enabled <= port_enable;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= {cl_data[31:23], PORT_NUMBER, cl_data[18:0]};
  end

  // Acceptance
  logic presented;
  logic is_padding;
  logic region_full;
  logic skid_full;
  logic drop;
  logic accept;

  assign presented = input_valid && enabled;

  if (PORT == PORT_COUNT - 1) begin : g_padding_check
    assign is_padding = input_word == PADDING_WORD;
  end else begin : g_no_padding
    assign is_padding = 1'b0;
  end

  assign region_full = occupancy == REGION_SIZE;
  assign skid_full = skid_count == 2'd2;
  assign drop = presented && (is_padding || region_full || skid_full);
  assign accept = presented && !drop;

  // Skid buffer, bypassed when it is empty
  logic skid_pop;
  logic skid_push;

  assign head_valid = skid_count != 2'd0 || accept;
  assign head_word = skid_count != 2'd0 ? skid_first : input_word;
  assign skid_pop = grant && skid_count != 2'd0;
  assign skid_push = accept && !(grant && skid_count == 2'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && skid_count == 2'd2) begin
      skid_first <= skid_second;
    end else if (skid_push && (skid_count == 2'd0 || skid_pop)) begin
      skid_first <= input_word;
    end
    if (skid_push && skid_count == 2'd1 && !skid_pop) begin
      skid_second <= input_word;
    end
  end

  // Occupancy and throttle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupancy <= '0;
      throttle <= 1'b1;
    end else begin
      occupancy <= occupancy + OCCUPANCY_WIDTH'(accept) - OCCUPANCY_WIDTH'(read_strobe);
      throttle <= !port_enable || occupancy >= watermark;
    end
  end

  // Frame boundaries
  logic [7:0] accepted_next;
  logic       boundary_reached;

  assign accepted_next = accepted_count + 8'(accept);
  assign boundary_reached = boundary_count != 3'd0 && written_count == boundary[boundary_read];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accepted_count <= '0;
      written_count <= '0;
      boundary_read <= '0;
      boundary_write <= '0;
      boundary_count <= '0;
    end else begin
      accepted_count <= accepted_next;
      written_count <= written_count + 8'(grant);
      boundary_read <= boundary_read + 2'(boundary_reached);
      boundary_write <= boundary_write + 2'(frame_close);
      boundary_count <= boundary_count + 3'(frame_close) - 3'(boundary_reached);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_close) begin
      boundary[boundary_write] <= accepted_next;
    end
  end

  // Events to the read control and the timing unit
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_event <= 1'b0;
      frame_end <= 1'b0;
      accept_strobe <= 1'b0;
      drop_strobe <= 1'b0;
    end else begin
      write_event <= grant;
      frame_end <= boundary_reached;
      accept_strobe <= accept;
      drop_strobe <= drop;
    end
  end

endmodule
