// Flush of every scan chain of the stitched netlist at the shift rate
`timescale 1ns / 1ps

module scan_shift_tb;

  // chain_length() and LONGEST, from the chain file of the database under test
  `include "chain_lengths.svh"

  localparam real PERIOD = 40.0;
  localparam int FLUSH = LONGEST + 16;
  localparam int PATTERN = 2 * FLUSH;
  localparam int CYCLES = PATTERN + LONGEST + 8;

  logic core_clk = 1'b0;
  logic dl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dl_rst_n = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [15:0] cl_throttle;
  wire [31:0] ser_data;
  wire ser_valid;
  wire ser_start;

  fieldfare_hpf dut (
    .core_clk (core_clk),
    .dl_clk (dl_clk),
    .core_rst_n (core_rst_n),
    .dl_rst_n (dl_rst_n),
    .cl_valid (16'h0000),
    .cl_data (512'd0),
    .cl_throttle (cl_throttle),
    .ser_data (ser_data),
    .ser_valid (ser_valid),
    .ser_start (ser_start),
    .dl_data (16'h0000),
    .scan_en (1'b1),
    .test_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks at 25 MHz, dl_clk a quarter period behind
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) dl_clk = ~dl_clk;
  end

  // 0011 repeated, then 0101, then zeros; the change of period makes the
  // delay at which the output matches unique
  function automatic logic pattern(input int cycle);
    if (cycle < FLUSH) return cycle % 4 >= 2;
    if (cycle < PATTERN) return cycle % 2 == 1;
    return 1'b0;
  endfunction

  logic [CYCLES-1:0] observed [16];

  // Each chain is driven and sampled at the falling edge of its own clock.
  // The output sampled at cycle n holds the input of cycle n - length.
  task automatic shift(input int first, input int last, input bit downlink);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (downlink) @(negedge dl_clk);
      else @(negedge core_clk);
      for (int chain = first; chain <= last; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(cycle);
      end
    end
  endtask

  function automatic int measure(input int chain);
    int found;
    bit same;
    found = -1;
    for (int delay = 1; delay + PATTERN <= CYCLES; delay++) begin
      same = 1'b1;
      for (int cycle = delay; cycle < delay + PATTERN && same; cycle++) begin
        same = observed[chain][cycle] === pattern(cycle - delay);
      end
      if (same && found >= 0) return -2;
      if (same) found = delay;
    end
    return found;
  endfunction

  int failed = 0;
  int length;

  initial begin
    // Resets act directly in test mode; a short pulse, then release
    #(2 * PERIOD);
    core_rst_n = 1'b1;
    dl_rst_n = 1'b1;
    fork
      shift(0, 14, 1'b0);
      shift(15, 15, 1'b1);
    join
    for (int chain = 0; chain < 16; chain++) begin
      length = measure(chain);
      if (length == chain_length(chain)) begin
        $display("ok    chain %0d: measured length %0d, as the chain file", chain, length);
      end else begin
        failed++;
        if (length == -1) $display("FAIL  chain %0d: the pattern never came out whole (chain file: %0d)", chain, chain_length(chain));
        else if (length == -2) $display("FAIL  chain %0d: the pattern matches at more than one delay", chain);
        else $display("FAIL  chain %0d: measured length %0d, chain file %0d", chain, length, chain_length(chain));
      end
    end
    $display("%0d passed, %0d failed", 16 - failed, failed);
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
