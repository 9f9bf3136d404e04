// Head buffer of one port in front of its level-1 merge node
module hpf_head_buffer
  import hpf_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        write_valid,
  input  logic                        write_marker,
  input  logic [WORD_WIDTH-1:0]       write_data,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [ENTRY_WIDTH-1:0]      head_word,
  output logic [HEAD_COUNT_WIDTH-1:0] count
);

  // One-hot pointers keep the head select to an AND-OR, inside the level-1 pop loop
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];

  // Entries, each on its own gated clock
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    hpf_clock_gate u_clock_gate (
      .clk (clk),
      .enable (write_valid && write_select[index]),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    // Read data arrives after the macro's falling edge, so nothing may sit before these flops
    always_ff @(posedge entry_clk) begin
      value <= {write_marker, write_data};
    end

    assign entry[index] = value;
  end

  // Pointers and entry flags. The pop comes late in the cycle, so it only clears one flag.
  logic [DEPTH-1:0] valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      valid <= '0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      valid <= (valid | (write_select & {DEPTH{write_valid}})) & ~(read_select & {DEPTH{pop}});
    end
  end

  assign head_valid = (valid & read_select) != '0;

  // Fill count for the read credit. It takes the pop a cycle late, which keeps the pop off
  // its adder and only delays a read by a cycle when the buffer is nearly full.
  logic pop_taken;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pop_taken <= 1'b0;
      count <= '0;
    end else begin
      pop_taken <= pop;
      count <= count + HEAD_COUNT_WIDTH'(write_valid) - HEAD_COUNT_WIDTH'(pop_taken);
    end
  end

  always_comb begin
    head_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_word = head_word | (entry[index] & {ENTRY_WIDTH{read_select[index]}});
    end
  end

endmodule
