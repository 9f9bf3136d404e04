// Two-flop synchronizer
module hpf_sync #(
  parameter int WIDTH = 1,
  parameter bit HAS_RESET = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        first_stage <= RESET_VALUE;
        second_stage <= RESET_VALUE;
      end else begin
        first_stage <= data_in;
        second_stage <= first_stage;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
