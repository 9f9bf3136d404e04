// Write address counters of the two regions of a bank
module hpf_bank_write
  import hpf_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          write_valid,
  input  logic                          write_region,
  output logic                          write_enable,
  output logic [REGION_INDEX_WIDTH:0]   write_address
);

  logic [REGION_INDEX_WIDTH-1:0] even_pointer;
  logic [REGION_INDEX_WIDTH-1:0] odd_pointer;

  assign write_enable = write_valid;
  assign write_address = write_region ? {1'b1, odd_pointer} : {1'b0, even_pointer};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      even_pointer <= '0;
      odd_pointer <= '0;
    end else if (write_valid) begin
      if (write_region) begin
        odd_pointer <= odd_pointer + 1'b1;
      end else begin
        even_pointer <= even_pointer + 1'b1;
      end
    end
  end

endmodule
