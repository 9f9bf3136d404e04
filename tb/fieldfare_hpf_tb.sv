`timescale 1ns/1ps

// Self-checking top-level testbench of Fieldfare-HPF. Inputs are driven at the falling edge of
// their clock and outputs are sampled half a core period after each rising edge.
module fieldfare_hpf_tb;
  import hpf_ref_pkg::*;

  logic core_clk;
  logic dl_clk;
  logic core_rst_n;
  logic dl_rst_n;
  logic [15:0] cl_valid;
  logic [511:0] cl_data;
  logic [15:0] dl_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] cl_throttle;
  logic [31:0] ser_data;
  logic ser_valid;
  logic ser_start;
  logic [15:0] scan_out;

  fieldfare_hpf dut (
    .core_clk(core_clk),
    .dl_clk(dl_clk),
    .core_rst_n(core_rst_n),
    .dl_rst_n(dl_rst_n),
    .cl_valid(cl_valid),
    .cl_data(cl_data),
    .cl_throttle(cl_throttle),
    .ser_data(ser_data),
    .ser_valid(ser_valid),
    .ser_start(ser_start),
    .dl_data(dl_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  longint core_period_ps;
  longint core_low_ps;
  longint dl_period_ps;
  longint dl_phase_ps;
  longint watchdog_ns;
  hpf_model model;
  prng rng;
  prng noise;

  // counters
  int edge_count;
  int dl_edge_count;
  int quiet_cycles;
  bit judging;

  // directed words
  typedef struct {
    int at_edge;
    logic [31:0] word;
    byte probe;
  } planned_t;

  planned_t plan[PORTS][$];
  byte drive_probe[PORTS];

  // background traffic
  bit traffic_on;
  bit junk_on;
  int rate[PORTS];
  int phase_mode[PORTS];
  bit obey[PORTS];
  int bin_mode;
  int ramp_origin;
  int ramp_divider;
  int pause_until;
  int crossing_seen[PORTS];
  int send_edge[PORTS];
  int walk_bin[PORTS];
  int tag[PORTS];

  // downlink: words by dl_clk edge, then the queue, then idle
  logic [15:0] dl_queue[$];
  logic [15:0] dl_at[int];
  bit dl_idle_noise;

  localparam int BIN_RAMP = 0;
  localparam int BIN_RANDOM = 1;
  localparam int BIN_WALK = 2;

  // $realtime goes through a real: Verilator 5.046 scales it as an integer inside an expression
  function automatic longint now_ps();
    real moment;
    moment = $realtime;
    return longint'(moment * 1000.0);
  endfunction

  function automatic real ns(longint picoseconds);
    return real'(picoseconds) / 1000.0;
  endfunction

  // words
  // The count is scrambled by an odd multiplier, a bijection on 14 bits, so that the high
  // charge bits toggle early in a run. 0x3FFF is skipped because it could form padding.
  function automatic int next_tag(int port);
    int value;
    do begin
      tag[port] = (tag[port] + 1) & 16'h3FFF;
      value = (tag[port] * 16'h2A5B) & 16'h3FFF;
    end while (value == 16'h3FFF);
    return value;
  endfunction

  function automatic logic [31:0] make_word(int port, int time_bin, int channel, int reserved);
    int value;
    value = next_tag(port);
    return cluster_word(time_bin, reserved, channel, value >> 4, value & 15);
  endfunction

  function automatic logic [31:0] random_word(int port, int time_bin);
    return make_word(port, time_bin, rng.below(32), rng.below(16));
  endfunction

  function automatic void schedule(int port, int at_edge, logic [31:0] word, byte probe = PROBE_NONE);
    planned_t entry;
    int position;
    if (at_edge < edge_count + 2) $fatal(1, "BENCH: word for port %0d scheduled at edge %0d, now %0d", port, at_edge, edge_count);
    entry.at_edge = at_edge;
    entry.word = word;
    entry.probe = probe;
    position = plan[port].size();
    while (position > 0 && plan[port][position - 1].at_edge > at_edge) position--;
    if (position > 0 && plan[port][position - 1].at_edge == at_edge) $fatal(1, "BENCH: two words for port %0d at edge %0d", port, at_edge);
    plan[port].insert(position, entry);
  endfunction

  // next edge of a given crossing phase, at least some edges ahead
  function automatic int phase_edge(int ahead, int phase);
    int at_edge;
    at_edge = edge_count + ahead;
    if (((at_edge - model.accept_edge) & 1) != phase) at_edge++;
    return at_edge;
  endfunction

  function automatic bit planned_in(int port, int first, int last);
    foreach (plan[port][i]) begin
      if (plan[port][i].at_edge > last) return 0;
      if (plan[port][i].at_edge >= first) return 1;
    end
    return 0;
  endfunction

  function automatic int plans_left();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) total += plan[p].size();
    return total;
  endfunction

  // downlink words
  function automatic logic [15:0] idle_word();
    return dl_idle_noise ? dl_word(DL_IDLE, noise.below(4096)) : 16'h0000;
  endfunction

  function automatic void send_trigger();
    dl_queue.push_back(dl_word(DL_TRIGGER, rng.below(4096)));
  endfunction

  function automatic void send_sync();
    dl_queue.push_back(dl_word(DL_SYNC, rng.below(4096)));
  endfunction

  function automatic void send_config(int addr, int data, int ignored_bits = 0);
    dl_queue.push_back({DL_CONFIG, ignored_bits[3:0], addr[7:0]});
    dl_queue.push_back(data[15:0]);
  endfunction

  function automatic void send_idle(int count);
    repeat (count) dl_queue.push_back(16'h0000);
  endfunction

  // clocks
  task automatic run_core_clock();
    forever begin
      #(ns(core_low_ps)) core_clk = 1;
      #(ns(core_period_ps - core_low_ps)) core_clk = 0;
    end
  endtask

  task automatic run_dl_clock();
    #(ns(dl_phase_ps)) dl_clk = 1;
    forever begin
      #(ns(dl_period_ps / 2)) dl_clk = 0;
      #(ns(dl_period_ps - dl_period_ps / 2)) dl_clk = 1;
    end
  endtask

  task automatic run_watchdog();
    #(real'(watchdog_ns));
    $display("ERROR watchdog: test %s still running after %0d ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  endtask

  // input sampling
  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    for (int p = 0; p < PORTS; p++)
      if (cl_valid[p] === 1'b1) model.present(edge_count, p, cl_data[32 * p +: 32], drive_probe[p]);
  end

  always @(posedge dl_clk) begin
    dl_edge_count = dl_edge_count + 1;
    model.dl_edge(dl_edge_count, now_ps(), dl_data, dl_rst_n);
  end

  always @(negedge dl_clk) begin
    if (junk_on) dl_data = 16'(noise.next());
    else if (dl_at.exists(dl_edge_count + 1)) begin
      dl_data = dl_at[dl_edge_count + 1];
      dl_at.delete(dl_edge_count + 1);
    end else if (dl_queue.size() > 0) dl_data = dl_queue.pop_front();
    else dl_data = idle_word();
  end

  // resets seen by the model
  always @(negedge core_rst_n) begin
    judging = 1;
    model.core_reset_fall();
    fork
      begin
        #0.5;
        if (cl_throttle !== 16'hFFFF || ser_valid !== 1'b0 || ser_start !== 1'b0 || ser_data !== 32'h0)
          model.fail($sformatf("0.5 ns after the core reset fell: cl_throttle 0x%04h ser_valid %b ser_start %b ser_data 0x%08h, expected 0xFFFF 0 0 0",
                               cl_throttle, ser_valid, ser_start, ser_data));
      end
    join_none
  end

  always @(posedge core_rst_n) if (judging) model.core_reset_rise(edge_count + 1);

  always @(negedge dl_rst_n) if (model != null) model.dl_reset_fall(now_ps());

  always @(posedge dl_rst_n) if (model != null) model.dl_reset_rise(now_ps());

  // outputs move only at a rising core_clk edge, or at once when the core reset falls
  always @(ser_data, ser_valid, ser_start, cl_throttle) begin
    if (judging && core_rst_n === 1'b1 && (now_ps() - core_low_ps) % core_period_ps != 0)
      model.fail($sformatf("outputs changed %0d ps after a rising core_clk edge", (now_ps() - core_low_ps) % core_period_ps));
  end

  // outputs, then the inputs of the next edge
  always @(negedge core_clk) begin
    model.observe(edge_count, ser_valid === 1'b1, ser_start === 1'b1, ser_data, cl_throttle);
    if (judging) begin
      if ($isunknown({ser_valid, ser_start, ser_data, cl_throttle}))
        model.fail($sformatf("unknown output after edge %0d: ser_valid %b ser_start %b ser_data %h cl_throttle %h",
                             edge_count, ser_valid, ser_start, ser_data, cl_throttle));
    end
    quiet_cycles = ser_valid === 1'b1 ? 0 : quiet_cycles + 1;
    drive_inputs();
  end

  function automatic int next_bin(int port, int at_edge);
    int value;
    case (bin_mode)
      BIN_RAMP: begin
        value = (at_edge - ramp_origin) / ramp_divider;
        if (value < 0) value = 0;
        if (value > 511) value = 511;
        return value;
      end
      BIN_WALK: begin
        walk_bin[port] = walk_bin[port] + rng.below(3);
        if (walk_bin[port] > 511) walk_bin[port] = 511;
        return walk_bin[port];
      end
      default: return rng.below(512);
    endcase
  endfunction

  function automatic void drive_inputs();
    int next;
    int crossing;
    int phase;
    int first;
    logic [15:0] valid;
    logic [511:0] data;
    next = edge_count + 1;
    scan_in = 16'(noise.next());
    valid = 0;
    for (int p = 0; p < PORTS; p++) begin
      data[32 * p +: 32] = noise.next();
      drive_probe[p] = PROBE_NONE;
      if (junk_on) begin
        valid[p] = noise.next() & 1;
        continue;
      end
      if (plan[p].size() > 0 && plan[p][0].at_edge < next) $fatal(1, "BENCH: planned word of port %0d for edge %0d missed", p, plan[p][0].at_edge);
      crossing = (next - model.accept_edge) >>> 1;
      phase = (next - model.accept_edge) & 1;
      if (plan[p].size() > 0 && plan[p][0].at_edge == next) begin
        valid[p] = 1;
        data[32 * p +: 32] = plan[p][0].word;
        drive_probe[p] = plan[p][0].probe;
        void'(plan[p].pop_front());
        crossing_seen[p] = crossing;
        send_edge[p] = -1;
        continue;
      end
      if (!traffic_on || !model.epoch_open || next < model.accept_edge || next < pause_until) continue;
      if (crossing_seen[p] != crossing) begin
        crossing_seen[p] = crossing;
        send_edge[p] = -1;
        first = model.accept_edge + 2 * crossing;
        if (!planned_in(p, first, first + 1) && rng.chance(rate[p])) begin
          case (phase_mode[p])
            0: send_edge[p] = first;
            1: send_edge[p] = first + 1;
            default: send_edge[p] = first + rng.below(2);
          endcase
        end
      end
      if (send_edge[p] == next && !(obey[p] && cl_throttle[p])) begin
        valid[p] = 1;
        data[32 * p +: 32] = random_word(p, next_bin(p, next));
      end
    end
    cl_valid = valid;
    cl_data = data;
  endfunction

  // traffic settings
  function automatic void traffic(int per_mille, bit obey_throttle, int phases = 2);
    for (int p = 0; p < PORTS; p++) begin
      rate[p] = per_mille;
      obey[p] = obey_throttle;
      phase_mode[p] = phases;
      crossing_seen[p] = -1;
    end
    traffic_on = 1;
  endfunction

  // waiting
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic dl_flush();
    while (dl_queue.size() > 0) @(posedge dl_clk);
    @(posedge dl_clk);
    @(posedge dl_clk);
    @(negedge core_clk);
  endtask

  task automatic plans_flush();
    while (plans_left() > 0) @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_quiet(int length, bit page_may_be_open = 0);
    @(negedge core_clk);
    while (quiet_cycles < length || (!page_may_be_open && model.monitor != MON_IDLE)) @(negedge core_clk);
  endtask

  // trigger, then hold traffic until the new frame has surely opened
  task automatic trigger_and_wait(bit restart_ramp = 0);
    int count_before;
    count_before = model.triggers.size();
    send_trigger();
    while (model.triggers.size() == count_before) @(negedge core_clk);
    if (restart_ramp) begin
      pause_until = edge_count + 26;
      ramp_origin = pause_until;
    end
  endtask

  // resets
  function automatic longint away_from_core_edge(longint time_ps);
    longint offset;
    offset = (time_ps - core_low_ps) % core_period_ps;
    if (offset < 1000) return time_ps + (1000 - offset);
    if (offset > core_period_ps - 1000) return time_ps + (core_period_ps - offset) + 1000;
    return time_ps;
  endfunction

  function automatic int dl_edge_after(longint time_ps);
    if (time_ps < dl_phase_ps) return 1;
    return int'((time_ps - dl_phase_ps) / dl_period_ps) + 2;
  endfunction

  // the three accesses after a core reset: only the third edge accepts
  function automatic void release_accesses(int first);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++) schedule(p, first + k, random_word(p, 20 + k));
  endfunction

  // Core reset now, at the minimum length, released away from a core edge, with clusters at
  // the first three core edges and a trigger at the first dl_clk edge after the release.
  task automatic core_reset_pulse(bit accesses);
    longint fall_ps;
    longint rise_ps;
    fall_ps = now_ps();
    core_rst_n = 0;
    rise_ps = away_from_core_edge(fall_ps + 8 * dl_period_ps);
    if (accesses) begin
      release_accesses(model.edge_after(rise_ps));
      dl_at[dl_edge_after(rise_ps)] = dl_word(DL_TRIGGER, 12'hC01);
    end
    #(ns(rise_ps - fall_ps));
    core_rst_n = 1;
  endtask

  // Downlink reset now, at the minimum length, with a trigger at the first and at the second
  // dl_clk edge after the release.
  task automatic dl_reset_pulse(bit accesses);
    longint rise_ps;
    dl_rst_n = 0;
    rise_ps = now_ps() + 8 * dl_period_ps;
    if (accesses) begin
      dl_at[dl_edge_after(rise_ps)] = dl_word(DL_TRIGGER, 12'hD01);
      dl_at[dl_edge_after(rise_ps) + 1] = dl_word(DL_TRIGGER, 12'hD02);
    end
    #(ns(8 * dl_period_ps));
    dl_rst_n = 1;
  endtask

  // Downlink words from the next dl_clk edge on (the first one is edge 1), with the downlink
  // reset falling and rising 1 ns before the edges given (0 for none).
  task automatic dl_script(logic [15:0] script[$], int fall_before, int rise_before);
    @(posedge dl_clk);
    if (dl_queue.size() != 0) $fatal(1, "BENCH: downlink script started with words queued");
    foreach (script[i]) dl_queue.push_back(script[i]);
    for (int k = 1; k <= script.size() + 2 || k <= rise_before; k++) begin
      if (k == fall_before) begin
        #(ns(dl_period_ps - 1000));
        dl_rst_n = 0;
      end else if (k == rise_before) begin
        #(ns(dl_period_ps - 1000));
        dl_rst_n = 1;
      end
      @(posedge dl_clk);
    end
  endtask

  // Power up: an optional stretch of random inputs with the resets high, then the chosen resets
  // together at the minimum length, with accesses right after the release.
  task automatic power_up(bit random_start, bit with_dl_reset);
    longint fall_ps;
    longint rise_ps;
    int first_dl;
    if (random_start) begin
      junk_on = 1;
      cycles(rng.range(8, 24));
      junk_on = 0;
      cycles(2);
    end else cycles(3);
    #(ns(rng.range(500, 5500)));
    fall_ps = now_ps();
    core_rst_n = 0;
    if (with_dl_reset) dl_rst_n = 0;
    rise_ps = away_from_core_edge(fall_ps + 8 * dl_period_ps + rng.below(2000));
    release_accesses(model.edge_after(rise_ps));
    first_dl = dl_edge_after(rise_ps);
    dl_at[first_dl] = dl_word(DL_TRIGGER, 12'hB01);
    #(ns(rise_ps - fall_ps));
    core_rst_n = 1;
    if (with_dl_reset) dl_rst_n = 1;
    cycles(14);
  endtask

  // anything in the open frame that a final trigger must close
  function automatic bit open_frame_busy();
    int from;
    from = model.triggers.size() > 0 ? model.triggers[model.triggers.size() - 1].lo : model.accept_edge;
    if (model.monitor != MON_IDLE) return 1;
    if (model.frames.size() > 0 && !model.frames[model.frames.size() - 1].complete) return 1;
    for (int p = 0; p < PORTS; p++) if (model.pending[p].size() > 0) return 1;
    foreach (model.words[i]) if (model.words[i].at_edge >= from) return 1;
    foreach (model.drops[i]) if (model.drops[i].at_edge >= from) return 1;
    return 0;
  endfunction

  // Stop traffic, let the output go quiet, close the open frame when it holds anything, and
  // wait for its last page.
  task automatic drain();
    traffic_on = 0;
    plans_flush();
    dl_flush();
    wait_quiet(400, 1);
    if (open_frame_busy()) begin
      send_trigger();
      dl_flush();
      cycles(30);
      wait_quiet(400);
    end
  endtask

  // The figure is the worst lone probe, which the requirements bound. Probes with a busy
  // partner are held to their own bound, port by port.
  function automatic void check_latency();
    int group_lone[2];
    int group_contention[2];
    int group;
    group_lone = '{0, 0};
    group_contention = '{0, 0};
    for (int p = 0; p < PORTS; p++) begin
      group = p >= LINKED_FIRST_PORT ? 1 : 0;
      if (model.lone_port_max[p] > group_lone[group]) group_lone[group] = model.lone_port_max[p];
      if (model.contention_port_max[p] > group_contention[group]) group_contention[group] = model.contention_port_max[p];
    end

    $display("FIGURE latency_cycles %0d", model.lone_latency_max);
    $display("lone probes: worst latency %0d edges on ports 0 to %0d and %0d on ports %0d to %0d, over %0d probes",
             group_lone[0], LINKED_FIRST_PORT - 1, group_lone[1], LINKED_FIRST_PORT, PORTS - 1, model.lone_count);
    $display("contention probes: worst latency %0d edges (%0d on ports 0 to %0d, %0d on ports %0d to %0d), over %0d probes",
             model.contention_latency_max, group_contention[0], LINKED_FIRST_PORT - 1, group_contention[1], LINKED_FIRST_PORT,
             PORTS - 1, model.contention_count);

    if (model.lone_latency_max > LATENCY_BOUND)
      model.fail($sformatf("worst latency of a lone probe %0d edges, over the required %0d", model.lone_latency_max, LATENCY_BOUND));
    for (int p = 0; p < PORTS; p++) begin
      if (model.lone_port_count[p] == 0 || model.contention_port_count[p] == 0)
        model.fail($sformatf("port %0d: %0d lone and %0d contention probes left the block, expected some of each", p,
                             model.lone_port_count[p], model.contention_port_count[p]));
      if (model.lone_port_max[p] > lone_latency_bound(p))
        model.fail($sformatf("port %0d: worst latency of a lone probe %0d edges over %0d probes, bound %0d with no contention", p,
                             model.lone_port_max[p], model.lone_port_count[p], lone_latency_bound(p)));
      if (model.contention_port_max[p] > contention_latency_bound(p))
        model.fail($sformatf("port %0d: worst latency with a busy partner %0d edges over %0d probes, bound %0d", p,
                             model.contention_port_max[p], model.contention_port_count[p], contention_latency_bound(p)));
    end

    // the probes around a close must reach both sides of it
    for (int p = 10; p < 12; p++) begin
      $display("closing probes on port %0d: %0d in the page open at their edge, %0d behind the next frame's header", p,
               model.close_open_count[p], model.close_header_count[p]);
      if (model.close_open_count[p] == 0 || model.close_header_count[p] == 0)
        model.fail($sformatf("port %0d: the probes around a frame close did not reach both frames, so none was on a frame's last edge", p));
    end
  endfunction

  // runs
  task automatic run_workload();
    int start;
    int next_trigger;
    power_up(0, 1);
    send_sync();
    dl_flush();
    bin_mode = BIN_RAMP;
    ramp_divider = 16;
    ramp_origin = edge_count;
    traffic(1000, 1);
    model.measure_from = edge_count + 800;
    start = edge_count;
    next_trigger = start + 7000;
    while (edge_count < start + 30000) begin
      if (edge_count >= next_trigger) begin
        trigger_and_wait(1);
        next_trigger += 7000;
      end
      @(negedge core_clk);
    end
    model.measure_to = edge_count;
    drain();
  endtask

  task automatic run_latency();
    int at_edge;
    int partner;
    int dl_edge;
    power_up(0, 1);
    send_sync();
    dl_flush();
    schedule(0, edge_count + 4, random_word(0, 1));
    cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      partner = p ^ 1;
      for (int phase = 0; phase < 2; phase++) begin
        for (int busy = 0; busy < 4; busy++) begin
          if (busy == 3 && phase == 1) continue;
          at_edge = phase_edge(6, phase);
          schedule(p, at_edge, random_word(p, 50), busy == 0 ? PROBE_LONE : PROBE_PAIR);
          if (busy == 1 || busy == 3) schedule(partner, at_edge, random_word(partner, 50), PROBE_PAIR);
          if (busy == 2 || busy == 3) schedule(partner, at_edge - 1, random_word(partner, 50), PROBE_PAIR);
          cycles(40);
        end
      end
    end

    // Lone probes on ports 10 and 11 from 4 to 7 edges after the core edge that follows the
    // trigger's dl_clk edge, one close for each. One of them falls on the last edge of its
    // frame and reaches the hub in the cycle in which the frame's end from banks 6 and 7 first
    // shows at the head of their subtree, where it must not be held back. The later ones fall
    // into the next frame.
    for (int port = 10; port < 12; port++) begin
      for (int offset = 4; offset <= 7; offset++) begin
        schedule(0, edge_count + 4, random_word(0, 1));
        cycles(60);
        dl_edge = dl_edge_count + 8;
        dl_at[dl_edge] = dl_word(DL_TRIGGER, rng.below(4096));
        schedule(port, model.edge_after(dl_edge_time(dl_edge)) + offset, random_word(port, 50), PROBE_CLOSE);
        dl_flush();
        cycles(30);
        wait_quiet(300, 1);
      end
    end
    drain();
  endtask

  // a frame of a given number of words per port, one every crossing, time bins from a table
  task automatic send_frame(logic [15:0] ports, int per_port, int bin_step, int bin_ties, int bin_base);
    int first;
    int bin;
    first = phase_edge(4, 0);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      for (int i = 0; i < per_port; i++) begin
        bin = bin_base + (i / bin_ties) * bin_step + (bin_ties == 1 ? p % 5 : 0);
        if (bin > 511) bin = 511;
        schedule(p, first + 2 * i + ((p + i) & 1), random_word(p, bin));
      end
    end
    plans_flush();
  endtask

  // dl_clk edge times, and their phase to the core_clk edges
  function automatic longint dl_edge_time(int dl_edge);
    return dl_phase_ps + longint'(dl_edge - 1) * dl_period_ps;
  endfunction

  function automatic longint core_phase(longint time_ps);
    return (time_ps - core_low_ps) % core_period_ps;
  endfunction

  function automatic int least_pending();
    int least;
    least = NEVER;
    for (int p = 0; p < PORTS; p++) if (model.pending[p].size() < least) least = model.pending[p].size();
    return least;
  endfunction

  task automatic wait_backlog(int clusters);
    while (least_pending() > clusters) @(negedge core_clk);
  endtask

  task automatic wait_for_edge(int at_edge);
    while (edge_count < at_edge) @(negedge core_clk);
  endtask

  // Frame boundaries under pair conflicts. Both ports of every pair send at the same edge, so
  // one word of the pair waits for the bank's write port. Pair j sends at edges first + j + 8k,
  // which puts a waiting word at every edge of the trigger's 250 ns window, so whichever edge
  // the close takes, some word is still waiting when it comes. The trigger's phase to core_clk
  // moves by an eighth of a core period from point to point, using the drift of dl_clk.
  task automatic boundary_sweep();
    int dl_edge;
    int limit;
    int first;
    longint target_ps;
    for (int point = 0; point < 8; point++) begin
      target_ps = 700 + point * (core_period_ps - 1400) / 8;
      dl_edge = dl_edge_count + 6;
      limit = dl_edge + 300;
      while (dl_edge < limit && (core_phase(dl_edge_time(dl_edge)) < target_ps || core_phase(dl_edge_time(dl_edge)) >= target_ps + 200))
        dl_edge++;
      dl_at[dl_edge] = dl_word(DL_TRIGGER, 12'hB00 + point);
      model.next_trigger_label = "boundary";
      directed_points["boundary"]++;
      first = model.edge_after(dl_edge_time(dl_edge)) - 1;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 4; k++) schedule(p, first + (p >> 1) + 8 * k, random_word(p, 40 + k));
      plans_flush();
      send_trigger();
      dl_flush();
      cycles(30);
      drain();
    end
  endtask

  // The older order claim fails here. Two empty frames hold the packer while their stop pages go
  // out, and two clusters of bin 0 on port 0 fill the root, so X (port 0, bin 1) waits below the
  // root. L (port 1, bin 0) follows once X has left its head buffer, and Y (port 8, bin 0) comes
  // last. Y then meets X at the root and leaves first, ahead of L. With no earlier frame
  // draining, the order of this frame is free, so only frames and per-port order are checked.
  logic [31:0] free_order_words[$];
  int directed_points[string];

  task automatic free_order_case();
    int first;
    send_trigger();
    send_idle(3);
    send_trigger();
    dl_flush();
    wait_for_edge(model.triggers[model.triggers.size() - 1].hi + 12);
    first = phase_edge(2, 0);
    schedule(0, first, random_word(0, 0));
    schedule(0, first + 2, random_word(0, 0));
    first += 4;
    free_order_words.push_back(with_port(random_word(0, 1), 0));
    schedule(0, first, free_order_words[0]);
    free_order_words.push_back(with_port(random_word(1, 0), 1));
    schedule(1, first + 8, free_order_words[1]);
    free_order_words.push_back(with_port(random_word(8, 0), 8));
    schedule(8, first + 12, free_order_words[2]);
    plans_flush();
    trigger_and_wait();
    cycles(30);
    drain();
  endtask

  // A register in the leaf flag before level 1. A (port 0, bin 0) in one frame, then a close,
  // then B (port 1, bin 1) and C (port 0, bin 0) in the next, C some edges after B. Each point
  // starts behind a large frame once the smallest backlog of any port has fallen to a given
  // count, so a low count puts the point at the edge of the exact-order premise. Wherever the
  // premise holds, C must leave before B.
  task automatic leaf_flag_case(int offset, int backlog);
    int first;
    send_frame(16'hFFFF, 40, 3, 1, 0);
    trigger_and_wait();
    wait_backlog(backlog);
    schedule(0, phase_edge(2, 0), random_word(0, 0));
    plans_flush();
    model.next_trigger_label = "leaf_register";
    directed_points["leaf_register"]++;
    trigger_and_wait();
    first = model.triggers[model.triggers.size() - 1].hi;
    if (first < edge_count + 2) first = edge_count + 2;
    schedule(1, first, random_word(1, 1));
    schedule(0, first + offset, random_word(0, 0));
    plans_flush();
    trigger_and_wait();
    cycles(30);
    drain();
  endtask

  // No read-in-flight term in the leaf flag. In the frame after a large frame, port 0 starts the
  // frame, then port 3 and, two edges later, port 2 send, all with one time bin. The backlog
  // sets the start as above. Wherever the premise holds, port 2's cluster must leave before
  // port 3's.
  task automatic read_in_flight_case(int lead, int backlog);
    int first;
    send_frame(16'hFFFF, 40, 3, 1, 0);
    model.next_trigger_label = "read_in_flight";
    directed_points["read_in_flight"]++;
    trigger_and_wait();
    wait_backlog(backlog);
    first = phase_edge(2, 0);
    schedule(0, first, random_word(0, 200));
    schedule(3, first + lead, random_word(3, 200));
    schedule(2, first + lead + 2, random_word(2, 200));
    plans_flush();
    trigger_and_wait();
    cycles(30);
    drain();
  endtask

  task automatic run_order();
    int leaf_offsets[6] = '{0, 1, 2, 3, 5, 8};
    power_up(0, 1);
    send_sync();
    dl_flush();

    // frame A drains while frame B is sent in full
    send_frame(16'hFFFF, 100, 5, 1, 0);
    model.next_trigger_exact = 1;
    trigger_and_wait();
    cycles(22);
    send_frame(16'hFFFF, 12, 4, 3, 200);
    trigger_and_wait();
    cycles(22);

    // frame C, then frame D on a few ports with extreme and equal time bins
    send_frame(16'hFFFF, 100, 5, 1, 3);
    model.next_trigger_exact = 1;
    trigger_and_wait();
    cycles(22);
    begin
      int first;
      int bin_table[10] = '{0, 0, 7, 7, 7, 300, 300, 511, 511, 511};
      first = phase_edge(4, 1);
      foreach (bin_table[i]) begin
        schedule(0, first + 2 * i, random_word(0, bin_table[i]));
        schedule(3, first + 2 * i + 1, random_word(3, bin_table[i]));
        schedule(4, first + 2 * i, random_word(4, bin_table[i]));
        schedule(9, first + 2 * i + 1, random_word(9, bin_table[i]));
        schedule(15, first + 2 * i, random_word(15, bin_table[i]));
        schedule(14, first + 2 * i, random_word(14, i < 5 ? 7 : 511));
      end
      plans_flush();
    end
    trigger_and_wait();
    cycles(22);
    drain();

    boundary_sweep();
    free_order_case();
    foreach (leaf_offsets[i]) leaf_flag_case(leaf_offsets[i], 20);
    leaf_flag_case(1, 14);
    leaf_flag_case(3, 13);
    for (int lead = 0; lead < 3; lead++) read_in_flight_case(lead, 20);
    read_in_flight_case(1, 14);
    read_in_flight_case(2, 12);
    drain();
  endtask

  task automatic run_frames();
    power_up(0, 1);
    send_sync();
    dl_flush();

    // empty frames, one trigger every 100 core cycles
    repeat (45) begin
      send_trigger();
      send_idle(49);
    end
    dl_flush();
    wait_quiet(300);

    // a frame of more than one page
    send_frame(16'hFFFF, 190, 3, 1, 0);
    cycles(30);
    trigger_and_wait();
    cycles(30);
    wait_quiet(300);

    // a frame that ends in the middle of its first page
    bin_mode = BIN_WALK;
    for (int p = 0; p < PORTS; p++) walk_bin[p] = 0;
    traffic(40, 0);
    cycles(1000);
    traffic_on = 0;
    plans_flush();
    wait_quiet(100, 1);
    trigger_and_wait();
    cycles(30);
    wait_quiet(300);

    // busy ports and triggers 1,024 crossings apart
    bin_mode = BIN_RANDOM;
    traffic(1000, 1);
    repeat (6) begin
      send_trigger();
      send_idle(1023);
    end
    dl_flush();
    traffic_on = 0;
    drain();
  endtask

  task automatic run_throttle();
    logic [31:0] padding_input;
    int first;
    power_up(0, 1);
    send_sync();
    send_config(ADDR_WATERMARK + 0, 0);
    send_config(ADDR_WATERMARK + 1, 257);
    send_config(ADDR_WATERMARK + 2, 256);
    send_config(ADDR_WATERMARK + 3, 1);
    send_config(ADDR_WATERMARK + 4, 20);
    send_config(ADDR_WATERMARK + 5, 100);
    send_config(ADDR_WATERMARK + 6, 255);
    dl_flush();
    cycles(30);

    // every port every crossing, throttles ignored, until the regions are full
    bin_mode = BIN_WALK;
    for (int p = 0; p < PORTS; p++) walk_bin[p] = 0;
    traffic(1000, 0);
    cycles(900);
    traffic_on = 0;
    cycles(10);
    trigger_and_wait();
    cycles(30);
    wait_quiet(300);

    // time bin 511 on every port, the padding word on port 15, reserved bits set, channels 0 and 31
    first = phase_edge(4, 0);
    for (int p = 0; p < PORTS; p++) begin
      schedule(p, first + ((p >> 1) & 1), make_word(p, 511, 0, 4'hF));
      schedule(p, first + 2 + (p & 1), make_word(p, 511, 31, 4'hF));
      schedule(p, first + 4, make_word(p, 511, rng.below(32), rng.below(16)));
      schedule(p, first + 7, make_word(p, 511, 31, 4'h0));
    end
    padding_input = cluster_word(511, rng.below(16), 31, 10'h3FF, 4'hF);
    schedule(15, first + 9, padding_input);
    schedule(15, first + 12, {padding_input[31:23], 4'h0, padding_input[18:0]});
    schedule(5, first + 14, cluster_word(7, 4'hF, 100 % 32, 321, 5));
    plans_flush();
    cycles(30);
    trigger_and_wait();
    cycles(30);
    wait_quiet(300);

    // the same without padding words: no drop flag
    first = phase_edge(4, 1);
    for (int p = 0; p < PORTS; p++) schedule(p, first + 2 * (p & 3), make_word(p, 511, 31, 4'hF));
    plans_flush();
    cycles(30);
    trigger_and_wait();
    cycles(30);
    wait_quiet(300);

    // Words on eight consecutive edges: both ports of pairs 0 to 3, and one port of each other
    // pair while its partner keeps to one word a crossing. Only the breaking ports may drop.
    model.breaks_allowed = 1;
    first = phase_edge(4, 0);
    for (int p = 0; p < PORTS; p++) begin
      if (p < 8 || (p & 1) == ((p >> 1) & 1)) begin
        for (int i = 0; i < 8; i++) schedule(p, first + i, random_word(p, 100 + i));
      end else begin
        for (int i = 0; i < 4; i++) schedule(p, first + 2 * i + 1, random_word(p, 100 + 2 * i));
      end
    end
    plans_flush();
    model.breaks_allowed = 0;
    cycles(30);
    trigger_and_wait();
    cycles(30);
    drain();
  endtask

  task automatic run_config();
    power_up(0, 1);
    dl_idle_noise = 1;
    send_sync();
    dl_flush();
    bin_mode = BIN_RANDOM;
    traffic(50, 1);

    send_config(ADDR_LINK_ID, 16'h003C);
    dl_flush();
    cycles(500);
    trigger_and_wait();
    cycles(600);

    // ports 0, 3, 8 and 15 off, odd watermarks
    send_config(ADDR_PORT_ENABLE, 16'h7EF6);
    send_config(ADDR_WATERMARK + 1, 4);
    send_config(ADDR_WATERMARK + 2, 16'h01FF);
    send_config(ADDR_WATERMARK + 5, 257);
    dl_flush();
    cycles(500);

    // reserved words and unused addresses
    dl_queue.push_back(16'h4ABC);
    dl_queue.push_back(16'h5001);
    dl_queue.push_back(16'hF000);
    dl_queue.push_back(16'hFFFF);
    send_config(8'h02, 16'hFFFF);
    send_config(8'h0F, 16'h0000);
    send_config(8'h20, 16'h0000);
    send_config(8'hFF, 16'h0000);
    send_config(8'h21, 16'h0000);
    dl_flush();
    cycles(400);

    // address bits 11:8 and data bits above a register are ignored
    send_config(ADDR_PORT_ENABLE, 16'hFFFF, 4'hF);
    send_config(ADDR_LINK_ID, 16'hA5C3);
    send_config(ADDR_WATERMARK + 4, 16'hFE08);
    dl_flush();
    cycles(600);
    trigger_and_wait();
    cycles(600);

    // data words that look like a trigger and like an address
    send_config(ADDR_LINK_ID, 16'h1234);
    send_config(ADDR_WATERMARK + 6, 16'h3011);
    dl_flush();
    cycles(700);
    trigger_and_wait();
    cycles(600);

    // a watermark under load, and a port switched off and on while it sends
    rate[7] = 1000;
    obey[7] = 1;
    rate[9] = 1000;
    send_config(ADDR_WATERMARK + 7, 40);
    dl_flush();
    cycles(300);
    send_config(ADDR_PORT_ENABLE, 16'hFDFF);
    dl_flush();
    cycles(200);
    send_config(ADDR_PORT_ENABLE, 16'hFFFF);
    dl_flush();
    cycles(200);
    rate[7] = 50;
    rate[9] = 50;
    send_config(ADDR_WATERMARK + 7, 192);
    dl_flush();
    cycles(900);

    // a configuration address closing a burst takes the next idle word as its data
    send_trigger();
    send_config(ADDR_LINK_ID, 16'h0077);
    dl_queue.push_back({DL_CONFIG, 4'h0, ADDR_PORT_ENABLE});
    dl_flush();
    cycles(400);
    send_config(ADDR_PORT_ENABLE, 16'hFFFF);
    dl_flush();
    cycles(1500);
    trigger_and_wait();
    cycles(600);
    drain();
  endtask

  // Every burst of triggers starts when only the open frame is held, so that no trigger of the
  // burst can be merged and each one reports its own numbers.
  task automatic run_header();
    int gaps[$];
    power_up(0, 1);
    bin_mode = BIN_RANDOM;
    traffic(8, 0);

    // a trigger before the first orbit sync
    trigger_and_wait();
    cycles(600);
    traffic_on = 0;
    wait_quiet(300, 1);

    // exact distances from a sync, and the orbit wrap without one
    send_sync();
    gaps = '{1, 1, 1, 3560, 1};
    foreach (gaps[i]) begin
      send_idle(gaps[i] - 1);
      send_trigger();
    end
    traffic_on = 1;
    dl_flush();
    cycles(600);
    traffic_on = 0;
    wait_quiet(300, 1);

    // a second sync, mid-orbit, and short distances at other clock phases
    send_sync();
    gaps = '{5, 64, 2};
    foreach (gaps[i]) begin
      send_idle(gaps[i] - 1);
      send_trigger();
    end
    send_config(ADDR_LINK_ID, 16'h00E1);
    traffic_on = 1;
    dl_flush();
    cycles(3000);
    drain();
  endtask

  task automatic run_reset_core();
    power_up(1, 0);
    send_sync();
    dl_flush();
    bin_mode = BIN_RANDOM;
    traffic(120, 1);
    send_config(ADDR_LINK_ID, 16'h005A);
    send_config(ADDR_WATERMARK + 3, 10);
    send_config(ADDR_PORT_ENABLE, 16'hFFF7);
    dl_flush();
    cycles(300);
    trigger_and_wait();
    cycles(1500);

    // in the middle of a page
    @(negedge core_clk);
    #(ns(rng.range(600, 5600)));
    core_reset_pulse(1);
    send_idle(8);
    send_sync();
    dl_flush();
    cycles(200);
    trigger_and_wait();
    cycles(400);

    // during a page header
    send_config(ADDR_LINK_ID, 16'h00A7);
    dl_flush();
    cycles(1600);
    while (ser_start !== 1'b1) @(negedge core_clk);
    cycles(5);
    #(ns(rng.range(600, 5600)));
    core_reset_pulse(1);
    send_idle(8);
    send_sync();
    dl_flush();
    cycles(150);
    trigger_and_wait();
    cycles(200);

    // between a configuration address and its data, so the write is lost
    send_config(ADDR_WATERMARK + 2, 0);
    while (dl_queue.size() > 1) @(posedge dl_clk);
    @(negedge dl_clk);
    #(ns(dl_period_ps / 4));
    core_reset_pulse(1);
    send_idle(8);
    send_sync();
    dl_flush();
    cycles(200);
    trigger_and_wait();
    cycles(600);
    drain();
  endtask

  // Each sweep point is a downlink script of 16 words (edges 1 to 16), with the reset falling
  // 1 ns before edge fall and rising 1 ns before edge fall + 8.
  task automatic run_reset_dl();
    logic [15:0] script[$];
    logic [15:0] trigger;
    power_up(0, 1);
    send_sync();
    dl_flush();
    bin_mode = BIN_RANDOM;
    traffic(30, 0);
    cycles(300);
    trigger = dl_word(DL_TRIGGER, 0);

    // a trigger at edge 4, the reset falling before edges 2 to 5
    for (int fall = 2; fall <= 5; fall++) begin
      script = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      script[3] = trigger;
      // an address at the first edge after the fall is decoded, its data is not
      if (fall != 4) script[fall - 1] = {DL_CONFIG, 4'h0, 8'(ADDR_WATERMARK + fall)};
      // the first edge after the rise is ignored, the second decoded
      script[fall + 7] = {DL_CONFIG, 4'h0, 8'(ADDR_WATERMARK + 12)};
      script[fall + 8] = {DL_CONFIG, 4'h0, 8'(ADDR_WATERMARK + 6 + fall)};
      script[fall + 9] = 16'h0000;
      dl_script(script, fall, fall + 8);
      cycles(400);
      for (int p = 2; p <= 12; p++) send_config(ADDR_WATERMARK + p, WATERMARK_RESET);
      dl_flush();
      cycles(1200);
    end

    // a configuration write at edges 3 and 4, the reset falling before edges 2 to 5
    for (int fall = 2; fall <= 5; fall++) begin
      script = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      script[2] = {DL_CONFIG, 4'h0, 8'(ADDR_WATERMARK + fall)};
      script[3] = 16'h1000;
      if (fall == 4) begin
        script[fall + 7] = trigger;
        script[fall + 8] = trigger;
      end
      dl_script(script, fall, fall + 8);
      cycles(400);
      send_config(ADDR_WATERMARK + fall, WATERMARK_RESET);
      dl_flush();
      cycles(800);
    end

    // a frame opened well after the last reset and closed before the next one
    cycles(400);
    trigger_and_wait();
    cycles(1500);
    trigger_and_wait();
    cycles(600);
    dl_reset_pulse(1);
    cycles(2000);
    drain();
  endtask

  task automatic run_reset_both();
    power_up(1, 1);
    send_sync();
    dl_flush();
    bin_mode = BIN_RANDOM;
    traffic(100, 1);
    cycles(200);
    trigger_and_wait();
    cycles(4300);

    // both together, mid-traffic
    @(negedge core_clk);
    #(ns(rng.range(600, 5600)));
    fork
      core_reset_pulse(1);
      dl_reset_pulse(1);
    join
    send_idle(8);
    send_sync();
    dl_flush();
    cycles(150);
    trigger_and_wait();
    cycles(4300);

    // core reset first, the downlink reset 3 periods later, released in the same order
    @(posedge dl_clk);
    #(ns(dl_period_ps / 3));
    fork
      core_reset_pulse(1);
      begin
        #(ns(3 * dl_period_ps));
        dl_reset_pulse(1);
      end
    join
    send_idle(8);
    send_sync();
    dl_flush();
    cycles(150);
    trigger_and_wait();
    cycles(4300);

    // downlink reset first
    @(posedge dl_clk);
    #(ns(dl_period_ps / 2 + 1000));
    fork
      dl_reset_pulse(1);
      begin
        #(ns(3 * dl_period_ps));
        core_reset_pulse(1);
      end
    join
    send_idle(8);
    send_sync();
    dl_flush();
    cycles(150);
    trigger_and_wait();
    cycles(1500);
    drain();
  endtask

  task automatic run_random();
    int length;
    int stop;
    power_up(1, 1);
    dl_idle_noise = 1;
    send_sync();
    dl_flush();
    stop = edge_count + 16000;
    while (edge_count < stop) begin
      for (int p = 0; p < PORTS; p++) begin
        rate[p] = rng.chance(200) ? 0 : rng.range(20, 1000);
        obey[p] = rng.chance(700);
        phase_mode[p] = rng.below(3);
        walk_bin[p] = rng.below(200);
      end
      bin_mode = rng.below(3);
      ramp_origin = edge_count;
      ramp_divider = rng.range(2, 20);
      traffic_on = 1;
      length = rng.range(100, 1200);
      case (rng.below(11))
        0, 1, 2, 3: send_trigger();
        4: send_config(ADDR_WATERMARK + rng.below(16), rng.chance(300) ? rng.below(2) : rng.range(1, 300));
        5: send_config(ADDR_LINK_ID, rng.below(65536));
        6: send_config(ADDR_PORT_ENABLE, rng.chance(500) ? 16'hFFFF : 16'(rng.next() | rng.next()));
        7: dl_queue.push_back(dl_word(4'(rng.range(4, 15)), rng.below(4096)));
        8: send_sync();
        9: begin
          dl_flush();
          #(ns(rng.range(1000, 20000)));
          dl_reset_pulse(1);
        end
        default: schedule(15, phase_edge(8, 0), cluster_word(511, rng.below(16), 31, 10'h3FF, 4'hF));
      endcase
      cycles(length);
    end
    send_config(ADDR_PORT_ENABLE, 16'hFFFF);
    drain();
  endtask

  function automatic int name_hash(string text);
    int value;
    value = 17;
    for (int i = 0; i < text.len(); i++) value = value * 31 + int'(text[i]);
    return value;
  endfunction

  initial begin
    string text;
    longint stream_seed;
    core_clk = 0;
    dl_clk = 0;
    core_rst_n = 1;
    dl_rst_n = 1;
    cl_valid = 0;
    cl_data = 0;
    dl_data = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    edge_count = 0;
    dl_edge_count = 0;
    quiet_cycles = 0;
    judging = 0;
    traffic_on = 0;
    junk_on = 0;
    dl_idle_noise = 0;
    pause_until = 0;
    ramp_origin = 0;
    ramp_divider = 16;
    bin_mode = BIN_RANDOM;
    for (int p = 0; p < PORTS; p++) begin
      rate[p] = 0;
      obey[p] = 0;
      phase_mode[p] = 2;
      crossing_seen[p] = -1;
      send_edge[p] = -1;
      walk_bin[p] = 0;
      tag[p] = 0;
      drive_probe[p] = PROBE_NONE;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    core_period_ps = 12475;
    if ($value$plusargs("period_ns=%s", text)) core_period_ps = longint'(text.atoreal() * 1000.0);
    core_low_ps = (core_period_ps + 1) / 2;
    // the seeds go through a variable: Verilator 5.046 mis-evaluates a call inside new()
    stream_seed = longint'(name_hash(test_name)) * 1000003 + seed;
    rng = new(stream_seed);
    stream_seed = stream_seed * 7919 + 5;
    noise = new(stream_seed);

    // dl_clk at 24.95 ns, or at 25.05 ns so that its phase drifts
    case (test_name)
      "order", "throttle", "header", "reset_dl": dl_period_ps = 25050;
      "random": dl_period_ps = seed % 2 == 1 ? 25050 : 24950;
      default: dl_period_ps = 24950;
    endcase
    dl_phase_ps = rng.range(1000, 24000);
    while ((dl_phase_ps - core_low_ps) % 25 != 7 || (dl_phase_ps % core_period_ps) < 700 || (dl_phase_ps % core_period_ps) > core_period_ps - 700)
      dl_phase_ps++;
    case (test_name)
      "frames", "workload", "header", "latency": watchdog_ns = 1_000_000;
      "order": watchdog_ns = 3_000_000;
      default: watchdog_ns = 700_000;
    endcase

    model = new(core_period_ps, core_low_ps);
    if (crc32_words('{32'h0000_0000}) != 32'h2144_DF1C) model.fail("CRC-32 of the word 0x00000000 is not 0x2144DF1C");
    $display("test %s seed %0d: core_clk %0d ps, dl_clk %0d ps from %0d ps", test_name, seed, core_period_ps, dl_period_ps, dl_phase_ps);

    fork
      run_core_clock();
      run_dl_clock();
      run_watchdog();
    join_none

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "order": run_order();
      "frames": run_frames();
      "throttle": run_throttle();
      "config": run_config();
      "header": run_header();
      "reset_core": run_reset_core();
      "reset_dl": run_reset_dl();
      "reset_both": run_reset_both();
      "random": run_random();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    model.finish();
    if (test_name == "workload") begin
      $display("throughput: %0d clusters in %0d payload slots of %0d pages", model.payload_words, model.payload_slots, model.measured_pages);
      $display("FIGURE clusters_per_kcycle %0d", model.throughput_per_kcycle());
      if (model.measured_pages == 0) model.fail("no page fell inside the measured window");
      else if (model.throughput_per_kcycle() < 1000)
        model.fail($sformatf("%0d clusters in %0d payload slots of %0d pages, expected a cluster in every slot",
                             model.payload_words, model.payload_slots, model.measured_pages));
    end
    if (test_name == "frames" && model.merges_definite == 0)
      model.fail("no trigger was surely merged, so the frame-store limit was not exercised");
    if (test_name == "order") begin
      foreach (free_order_words[i])
        foreach (model.words[j])
          if (model.words[j].word == free_order_words[i] && model.words[j].port == port_of(free_order_words[i]))
            $display("free-order case: port %0d time bin %0d left at edge %0d in frame %0d", model.words[j].port,
                     time_bin_of(model.words[j].word), model.words[j].out_edge, model.words[j].frame);
      foreach (directed_points[label]) begin
        if (!model.label_frames.exists(label)) begin
          model.label_frames[label] = 0;
          model.label_exact[label] = 0;
        end
        $display("directed case %s: %0d points, %0d frames opened, %0d in exact order", label, directed_points[label],
                 model.label_frames[label], model.label_exact[label]);
        if (model.label_frames[label] != directed_points[label])
          model.fail($sformatf("%0d of the %0d triggers of the %s case opened no frame", directed_points[label] - model.label_frames[label],
                               directed_points[label], label));
        if (label != "boundary" && model.label_exact[label] == 0)
          model.fail($sformatf("no frame of the %s case met the exact-order premise", label));
      end
    end
    if (test_name == "throttle" && model.skid_drops == 0)
      model.fail("no word found its skid buffer full, so the skid drop was not exercised");
    if (test_name == "latency") check_latency();
    $display("summary: %0d core edges, %0d pages, %0d frames, %0d clusters out, %0d drops (%0d at a full skid), %0d merged triggers, %0d frames in exact order, worst probe latency %0d",
             edge_count, model.pages_checked, model.frames_checked, model.words_sent, model.drops_definite, model.skid_drops,
             model.merges_definite, model.exact_frames, model.latency_max);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d mismatches", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
