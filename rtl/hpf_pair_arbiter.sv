// Round robin between the two ports of a bank onto its write bus
module hpf_pair_arbiter
  import hpf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [1:0]            head_valid,
  input  logic [WORD_WIDTH-1:0] even_word,
  input  logic [WORD_WIDTH-1:0] odd_word,
  output logic [1:0]            grant,
  output logic                  write_valid,
  output logic                  write_region,
  output logic [WORD_WIDTH-1:0] write_word
);

  // Port of the pair that was granted last, 1 for the odd port
  logic odd_last;

  always_comb begin
    if (head_valid == 2'b11) begin
      grant = odd_last ? 2'b01 : 2'b10;
    end else begin
      grant = head_valid;
    end
  end

  assign write_valid = head_valid != 2'b00;
  assign write_region = grant[1];
  assign write_word = grant[1] ? odd_word : even_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      odd_last <= 1'b1;
    end else if (write_valid) begin
      odd_last <= grant[1];
    end
  end

endmodule
