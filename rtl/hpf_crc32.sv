// Page CRC-32 (IEEE 802.3, reflected), one 32-bit word a cycle, bits 7:0 first
module hpf_crc32
  import hpf_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  restart,
  input  logic [WORD_WIDTH-1:0] data,
  output logic [WORD_WIDTH-1:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] INITIAL_VALUE = 32'hFFFF_FFFF;

  // Row r (bits 32r+31 to 32r) selects the bits of (remainder ^ data) whose parity gives bit r
  // of the next remainder
  function automatic logic [32*32-1:0] parity_rows();
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = 32'h1 << input_bit;
      for (int step = 0; step < 32; step++) begin
        column = (column >> 1) ^ (POLYNOMIAL & {32{column[0]}});
      end
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        rows[32*output_bit + input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [32*32-1:0] PARITY_ROWS = parity_rows();

  logic [31:0] remainder;
  logic [31:0] mixed;

  assign mixed = (restart ? INITIAL_VALUE : remainder) ^ data;

  for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_parity
    assign crc[output_bit] = ^(mixed & PARITY_ROWS[32*output_bit +: 32]);
  end

  // Restarted with the first header word of every page, so no reset is needed
  always_ff @(posedge clk) begin
    if (enable) begin
      remainder <= crc;
    end
  end

endmodule
