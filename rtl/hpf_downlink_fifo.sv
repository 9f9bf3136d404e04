// Dual-clock event FIFO from the downlink into the core.
// Entries are flops written in dl_clk. The write pointer crosses in Gray code through a
// two-flop synchronizer, and an entry is read only after the pointer that covers it has
// arrived. The core pops every event it sees, one a cycle, twice the fastest write rate,
// so no more than three entries are ever in use and there is no full check.
module hpf_downlink_fifo
  import hpf_pkg::*;
(
  input  logic                   dl_clk,
  input  logic                   dl_reset_n,
  input  logic                   write,
  input  logic [EVENT_WIDTH-1:0] write_word,
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  output logic                   event_valid,
  output logic [EVENT_WIDTH-1:0] event_word
);

  localparam int DEPTH = 8;
  localparam int INDEX_WIDTH = 3;
  localparam int POINTER_WIDTH = 4;

  logic [EVENT_WIDTH-1:0] storage [DEPTH];

  // Write side
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;

  assign write_pointer_next = write_pointer + POINTER_WIDTH'(write);

  always_ff @(posedge dl_clk or negedge dl_reset_n) begin
    if (!dl_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge dl_clk) begin
    if (write) begin
      storage[write_pointer[INDEX_WIDTH-1:0]] <= write_word;
    end
  end

  // Read side
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic                     not_empty;

  hpf_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .reset_n (core_reset_n),
    .data_in (write_gray),
    .data_out (write_gray_sync)
  );

  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign not_empty = read_gray != write_gray_sync;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      event_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + POINTER_WIDTH'(not_empty);
      event_valid <= not_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (not_empty) begin
      event_word <= storage[read_pointer[INDEX_WIDTH-1:0]];
    end
  end

endmodule
