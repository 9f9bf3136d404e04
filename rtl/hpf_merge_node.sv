// Two-input merge node with a two-entry output buffer.
// Two clusters go out smallest key first, a cluster goes ahead of a marker, and two
// markers leave as one. A lone cluster goes only when the other side's subtree holds no
// cluster of the current frame, and a lone marker waits for its partner. The node takes
// a word only when its own buffer has room, so the pop loop stays one node deep.
module hpf_merge_node
  import hpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   left_valid,
  input  logic [ENTRY_WIDTH-1:0] left_word,
  input  logic                   left_empty,
  input  logic                   right_valid,
  input  logic [ENTRY_WIDTH-1:0] right_word,
  input  logic                   right_empty,
  output logic                   left_pop,
  output logic                   right_pop,
  output logic                   head_valid,
  output logic [ENTRY_WIDTH-1:0] head_word,
  input  logic                   head_pop,
  output logic                   subtree_empty
);

  logic [1:0]             count;
  logic [ENTRY_WIDTH-1:0] first;
  logic [ENTRY_WIDTH-1:0] second;

  // Selection
  logic left_cluster;
  logic right_cluster;
  logic left_done;
  logic right_done;
  logic take_left;
  logic take_right;

  assign left_cluster = left_valid && !left_word[MARKER_BIT];
  assign right_cluster = right_valid && !right_word[MARKER_BIT];
  assign left_done = left_valid ? left_word[MARKER_BIT] : left_empty;
  assign right_done = right_valid ? right_word[MARKER_BIT] : right_empty;

  always_comb begin
    take_left = 1'b0;
    take_right = 1'b0;
    if (left_cluster && right_cluster) begin
      if (left_word[KEY_MSB:KEY_LSB] < right_word[KEY_MSB:KEY_LSB]) begin
        take_left = 1'b1;
      end else begin
        take_right = 1'b1;
      end
    end else if (left_cluster) begin
      take_left = right_done;
    end else if (right_cluster) begin
      take_right = left_done;
    end else if (left_valid && right_valid) begin
      take_left = 1'b1;
      take_right = 1'b1;
    end
  end

  logic                   push;
  logic [ENTRY_WIDTH-1:0] push_word;

  assign push = count != 2'd2 && (take_left || take_right);
  assign push_word = take_left ? left_word : right_word;
  assign left_pop = push && take_left;
  assign right_pop = push && take_right;

  // Output buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= 2'd0;
    end else if (push && !head_pop) begin
      count <= count + 1'b1;
    end else if (head_pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // The entry enables do not wait for the selection: an entry loaded without a push stays unused
  always_ff @(posedge clk) begin
    if (count == 2'd2) begin
      if (head_pop) begin
        first <= second;
      end
    end else if (count == 2'd0 || head_pop) begin
      first <= push_word;
    end
    if (count == 2'd1 && !head_pop) begin
      second <= push_word;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_word = first;

  // Subtree flag, one register a level so that it runs ahead of the data
  logic holds_cluster;

  assign holds_cluster = (count != 2'd0 && !first[MARKER_BIT]) || (count == 2'd2 && !second[MARKER_BIT]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      subtree_empty <= 1'b1;
    end else begin
      subtree_empty <= !holds_cluster && left_done && right_done;
    end
  end

endmodule
