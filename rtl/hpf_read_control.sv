// Read scheduling of one bank for its two head buffers.
// Each side keeps its write count, read pointer and a queue of frame ends taken from
// the ingress. A side may read when its read pointer is short of the next frame end
// (or of the write count) and its head buffer has room for what is in flight. The two
// sides share the macro read port by round robin. At a frame end a marker goes into
// the head buffer instead, without the read port and with the same one-cycle delay.
module hpf_read_control
  import hpf_pkg::*;
#(
  parameter int HEAD_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [1:0]                  write_event,
  input  logic [1:0]                  frame_end,
  input  logic [HEAD_COUNT_WIDTH-1:0] even_count,
  input  logic [HEAD_COUNT_WIDTH-1:0] odd_count,
  output logic                        read_enable,
  output logic [REGION_INDEX_WIDTH:0] read_address,
  output logic [1:0]                  buffer_write,
  output logic [1:0]                  buffer_marker,
  output logic [1:0]                  read_strobe,
  output logic [1:0]                  subtree_empty
);

  logic [1:0]                        read_request;
  logic [1:0]                        read_grant;
  logic [REGION_INDEX_WIDTH-1:0]     read_index [2];
  logic [HEAD_COUNT_WIDTH-1:0]       head_count [2];

  assign head_count[0] = even_count;
  assign head_count[1] = odd_count;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [REGION_COUNT_WIDTH-1:0] write_count;
    logic [REGION_COUNT_WIDTH-1:0] read_pointer;
    logic [REGION_COUNT_WIDTH-1:0] end_queue [BOUNDARY_DEPTH];
    logic [1:0]                    end_read;
    logic [1:0]                    end_write;
    logic [2:0]                    end_count;
    logic                          in_flight;
    logic                          in_flight_marker;

    // Next stop of the read pointer
    logic                          end_pending;
    logic [REGION_COUNT_WIDTH-1:0] limit;
    logic                          cluster_ready;
    logic                          credit;
    logic                          push_marker;

    assign end_pending = end_count != 3'd0;
    assign limit = end_pending ? end_queue[end_read] : write_count;
    assign cluster_ready = read_pointer != limit;
    assign credit = {1'b0, head_count[side]} + (HEAD_COUNT_WIDTH + 1)'(in_flight) < (HEAD_COUNT_WIDTH + 1)'(HEAD_DEPTH);
    assign read_request[side] = cluster_ready && credit;
    assign push_marker = end_pending && !cluster_ready && credit;
    assign read_index[side] = read_pointer[REGION_INDEX_WIDTH-1:0];

    // A frame end taken with a write event comes before that write
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        write_count <= '0;
        read_pointer <= '0;
        end_read <= '0;
        end_write <= '0;
        end_count <= '0;
        in_flight <= 1'b0;
        in_flight_marker <= 1'b0;
        read_strobe[side] <= 1'b0;
      end else begin
        write_count <= write_count + REGION_COUNT_WIDTH'(write_event[side]);
        read_pointer <= read_pointer + REGION_COUNT_WIDTH'(read_grant[side]);
        end_read <= end_read + 2'(push_marker);
        end_write <= end_write + 2'(frame_end[side]);
        end_count <= end_count + 3'(frame_end[side]) - 3'(push_marker);
        in_flight <= read_grant[side] || push_marker;
        in_flight_marker <= push_marker;
        read_strobe[side] <= read_grant[side];
      end
    end

    always_ff @(posedge clk) begin
      if (frame_end[side]) begin
        end_queue[end_write] <= write_count;
      end
    end

    assign buffer_write[side] = in_flight;
    assign buffer_marker[side] = in_flight_marker;

    // No cluster of the current frame is left below the head buffer
    assign subtree_empty[side] = in_flight ? in_flight_marker : !cluster_ready;
  end

  // Round robin on the macro read port
  logic odd_last;

  assign read_grant[0] = read_request[0] && (!read_request[1] || odd_last);
  assign read_grant[1] = read_request[1] && (!read_request[0] || !odd_last);
  assign read_enable = read_request != 2'b00;
  assign read_address = read_grant[1] ? {1'b1, read_index[1]} : {1'b0, read_index[0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      odd_last <= 1'b1;
    end else if (read_enable) begin
      odd_last <= read_grant[1];
    end
  end

endmodule
