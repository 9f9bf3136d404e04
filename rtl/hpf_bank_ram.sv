// Bank memory: macro port 0 writes, port 1 reads
module hpf_bank_ram
  import hpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        write_enable,
  input  logic [REGION_INDEX_WIDTH:0] write_address,
  input  logic [WORD_WIDTH-1:0]       write_data,
  input  logic                        read_enable,
  input  logic [REGION_INDEX_WIDTH:0] read_address,
  output logic [WORD_WIDTH-1:0]       read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_WIDTH-1:0] write_port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0 (clk),
    .csb0 (!write_enable),
    .web0 (1'b0),
    .wmask0 (4'hF),
    .addr0 (write_address),
    .din0 (write_data),
    .dout0 (write_port_data),
    .clk1 (clk),
    .csb1 (!read_enable),
    .addr1 (read_address),
    .dout1 (read_data)
  );

endmodule
