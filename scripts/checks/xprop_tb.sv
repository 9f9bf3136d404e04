// Four-state run of the RTL: no control output may be unknown once the core reset has acted
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real DL_PERIOD = 24.95;
  localparam real RESET_LENGTH = 8 * DL_PERIOD;
  localparam int CYCLES = 12000;

  logic core_clk = 1'b0;
  logic dl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic dl_rst_n = 1'b1;
  logic [15:0] cl_valid = '0;
  logic [511:0] cl_data = '0;
  logic [15:0] dl_data = '0;
  wire [15:0] cl_throttle;
  wire [31:0] ser_data;
  wire ser_valid;
  wire ser_start;
  wire [15:0] scan_out;

  fieldfare_hpf dut (
    .core_clk (core_clk),
    .dl_clk (dl_clk),
    .core_rst_n (core_rst_n),
    .dl_rst_n (dl_rst_n),
    .cl_valid (cl_valid),
    .cl_data (cl_data),
    .cl_throttle (cl_throttle),
    .ser_data (ser_data),
    .ser_valid (ser_valid),
    .ser_start (ser_start),
    .dl_data (dl_data),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (16'h0000),
    .scan_out (scan_out)
  );

  int seed = 1;
  initial void'($value$plusargs("seed=%d", seed));

  // Clocks, with a phase between them that the seed picks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(($urandom(seed) % 1000) * DL_PERIOD / 1000.0);
    forever #(DL_PERIOD / 2) dl_clk = ~dl_clk;
  end

  // Random clusters, about one a crossing per port and sometimes faster
  always @(negedge core_clk) begin
    for (int port = 0; port < 16; port++) begin
      cl_valid[port] = $urandom % 5 == 0;
      cl_data[32 * port +: 32] = $urandom;
    end
  end

  // Random downlink: mostly idle, with triggers, orbit syncs, configuration
  // writes and reserved codes
  logic address_sent = 1'b0;
  always @(negedge dl_clk) begin
    int pick;
    pick = $urandom % 100;
    if (address_sent) begin
      dl_data = $urandom;
      address_sent = 1'b0;
    end else if (pick < 70) begin
      dl_data = {4'h0, 12'($urandom)};
    end else if (pick < 80) begin
      dl_data = {4'h1, 12'($urandom)};
    end else if (pick < 85) begin
      dl_data = {4'h2, 12'($urandom)};
    end else if (pick < 95) begin
      dl_data = {4'h3, 4'($urandom), ($urandom % 2) ? 8'h10 + 8'($urandom % 16) : 8'($urandom % 3)};
      address_sent = 1'b1;
    end else begin
      dl_data = {4'($urandom % 12 + 4), 12'($urandom)};
    end
  end

  // Outputs are judged at every falling core edge from the first core reset on
  bit judging = 1'b0;
  int samples = 0;
  int words = 0;
  int pages = 0;
  int bad [4] = '{0, 0, 0, 0};
  realtime first_bad [4];
  string names [4] = '{"cl_throttle", "ser_valid", "ser_start", "ser_data"};

  always @(negedge core_clk) begin
    if (judging) begin
      samples++;
      check(0, ^cl_throttle);
      check(1, ser_valid);
      check(2, ser_start);
      check(3, ^ser_data);
      words += ser_valid === 1'b1;
      pages += ser_start === 1'b1;
    end
  end

  function automatic void check(input int item, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (bad[item] == 0) first_bad[item] = $realtime;
      bad[item]++;
    end
  endfunction

  task automatic pulse_reset(input bit core, input bit downlink);
    if (core) core_rst_n = 1'b0;
    if (downlink) dl_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    dl_rst_n = 1'b1;
  endtask

  // Both resets at the start, then each alone and both together in traffic,
  // each at its minimum length and released at a random time. Four-state
  // simulation is optimistic, so an unknown state register can freeze a unit
  // with known outputs: each stretch after a core reset must also start a page.
  int failed = 0;
  int quiet = 0;
  int pages_before;
  initial begin
    void'($urandom(seed));
    #(3.3);
    core_rst_n = 1'b0;
    dl_rst_n = 1'b0;
    #0.1 judging = 1'b1;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    dl_rst_n = 1'b1;
    pages_before = pages;
    repeat (CYCLES / 4) @(posedge core_clk);
    #($urandom % 1000 / 100.0) pulse_reset(0, 1);
    repeat (CYCLES / 4) @(posedge core_clk);
    quiet += pages == pages_before;
    #($urandom % 1000 / 100.0) pulse_reset(1, 0);
    pages_before = pages;
    repeat (CYCLES / 4) @(posedge core_clk);
    quiet += pages == pages_before;
    #($urandom % 1000 / 100.0) pulse_reset(1, 1);
    pages_before = pages;
    repeat (CYCLES / 4) @(posedge core_clk);
    quiet += pages == pages_before;
    $display("note  %0d words and %0d page starts on ser_data", words, pages);
    for (int item = 0; item < 4; item++) begin
      if (bad[item] == 0) begin
        $display("ok    %s: known in all %0d samples", names[item], samples);
      end else begin
        failed++;
        $display("FAIL  %s: X or Z in %0d of %0d samples, first at %0.3f ns", names[item], bad[item], samples, first_bad[item]);
      end
    end
    if (quiet == 0) begin
      $display("ok    pages: a page started after each of the 3 core resets");
    end else begin
      failed++;
      $display("FAIL  pages: no page started after %0d of the 3 core resets", quiet);
    end
    $display("%0d passed, %0d failed", 5 - failed, failed);
    if (failed == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
