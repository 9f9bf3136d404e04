// Registered link between a merge node and a parent across the die.
// The send half stands by the child and pops it while it holds a credit. The
// receive half stands by the parent, holds the words in three entries and
// returns a credit a cycle after each pop, so no path crosses the die twice in
// one cycle. Three entries cover the credit round trip at one word a cycle.
module hpf_merge_link
  import hpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   child_valid,
  input  logic [ENTRY_WIDTH-1:0] child_word,
  input  logic                   child_empty,
  output logic                   child_pop,
  output logic                   head_valid,
  output logic [ENTRY_WIDTH-1:0] head_word,
  input  logic                   head_pop,
  output logic                   subtree_empty
);

  localparam int DEPTH = 3;

  // Send half
  logic [1:0] credits;
  logic       credit_return;

  assign child_pop = child_valid && credits != 2'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits <= 2'(DEPTH);
    end else if (child_pop && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (credit_return && !child_pop) begin
      credits <= credits + 1'b1;
    end
  end

  // Receive half
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [DEPTH-1:0]       full;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      full <= '0;
      credit_return <= 1'b0;
    end else begin
      if (child_pop) write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (head_pop) read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      full <= (full | (child_pop ? write_select : '0)) & ~(head_pop ? read_select : '0);
      credit_return <= head_pop;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (child_pop && write_select[index]) entry[index] <= child_word;
    end
  end

  always_comb begin
    head_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_select[index]) head_word |= entry[index];
    end
  end

  assign head_valid = |(full & read_select);

  // The subtree flag is combinational, from the entries and the child's head
  // and flag registers. A registered flag would lag the data of the sibling
  // subtree by one edge, and a frame that was complete in the regions could
  // then leave out of key order (the pipeline model's exact-order check).
  logic holds_cluster;
  logic child_done;

  always_comb begin
    holds_cluster = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (full[index] && !entry[index][MARKER_BIT]) holds_cluster = 1'b1;
    end
  end

  assign child_done = child_valid ? child_word[MARKER_BIT] : child_empty;
  assign subtree_empty = !holds_cluster && child_done;

endmodule
