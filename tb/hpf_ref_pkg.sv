`timescale 1ns/1ps

// Reference model of Fieldfare-HPF, written from the Fieldfare-HPF Interface Specification.
// We predict exactly what the specification fixes (words, headers, CRC, downlink decoding,
// crossing and orbit numbers) and hold the rest to its bounds, because the design's internal
// timing is free. Each word's fate is learned from the output, so most frame-level checks run
// when an epoch ends, at a core reset or at the end of the run.
package hpf_ref_pkg;

  // sizes and codes
  localparam int PORTS = 16;
  localparam int REGION_SIZE = 256;
  localparam int HEADER_WORDS = 16;
  localparam int PAYLOAD_WORDS = 2031;
  localparam int FRAMES_HELD = 4;
  localparam int CROSSINGS_PER_ORBIT = 3564;
  localparam int LATENCY_BOUND = 13;
  localparam logic [31:0] PADDING = 32'hFFFF_FFFF;
  localparam logic [7:0] VERSION = 8'h01;
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;

  // configuration registers
  localparam int ADDR_LINK_ID = 'h00;
  localparam int ADDR_PORT_ENABLE = 'h01;
  localparam int ADDR_WATERMARK = 'h10;
  localparam int LINK_ID_RESET = 0;
  localparam int PORT_ENABLE_RESET = 'hFFFF;
  localparam int WATERMARK_RESET = 192;

  // downlink word codes, bits 15:12
  localparam logic [3:0] DL_IDLE = 4'h0;
  localparam logic [3:0] DL_TRIGGER = 4'h1;
  localparam logic [3:0] DL_SYNC = 4'h2;
  localparam logic [3:0] DL_CONFIG = 4'h3;

  // timing windows
  localparam longint EVENT_WINDOW_PS = 250_000;
  localparam longint DL_RESET_SEEN_AFTER_FALL_PS = 100_000;
  localparam longint DL_RESET_SEEN_AFTER_RISE_PS = 250_000;
  localparam int THROTTLE_LAG_EDGES = 2;
  localparam int RELEASE_DL_EDGES = 4;

  // Fewer than this many words of one port sit between the SRAM read and ser_data, so the
  // occupancy is at least the accepted words less those sent, less this bound.
  localparam int READ_AHEAD_BOUND = 32;
  // A frame is in exact key order when every port still had more than ORDER_BACKLOG clusters of
  // earlier frames not yet on ser_data, ORDER_MARGIN edges after the frame's last cluster.
  localparam int ORDER_BACKLOG = 11;
  localparam int ORDER_MARGIN = 5;

  // Bench assumptions that the specification leaves open. Each one only widens a bound.
  // After a port breaks the one-word-per-crossing rule, its skid buffer counts as possibly full
  // until neither port of its pair has sent a word for this many edges.
  localparam int SKID_DRAIN_EDGES = 8;
  // A frame counts as surely released this many edges after its trailer left, and as surely
  // known to the packer as closed this many edges after its boundary edge.
  localparam int RELEASE_MARGIN = 2;
  localparam int CLOSE_MARGIN = 4;
  // The specification does not tie crossing 0 after a core reset to one dl_clk edge, so until
  // the first orbit sync the crossing counter may have started at any dl_clk edge from
  // BC_START_EARLY before to BC_START_LATE after the first one that follows the release.
  localparam int BC_START_EARLY = 1;
  localparam int BC_START_LATE = 5;

  localparam int NEVER = 32'h3FFF_FFFF;

  // latency probes: a lone cluster, or one whose pair partner sent at or just before its edge
  localparam byte PROBE_NONE = 0;
  localparam byte PROBE_LONE = 1;
  localparam byte PROBE_PAIR = 2;
  // A lone cluster sent around a frame close. It is held to the lone bound when it leaves in the
  // page that was open at its edge. One that fell into the next frame waits for that frame's
  // header, so it is only counted.
  localparam byte PROBE_CLOSE = 3;

  // latency bounds in edges
  // Banks 5 to 7 (ports 10 to 15) reach the hub through a merge link, which adds one edge, and a
  // pair conflict adds up to two at the write port.
  localparam int LONE_LATENCY_BOUND = 11;
  localparam int LINKED_FIRST_PORT = 10;
  localparam int LINK_EDGES = 1;
  localparam int CONFLICT_EDGES = 2;

  function automatic int lone_latency_bound(int port);
    return LONE_LATENCY_BOUND + (port >= LINKED_FIRST_PORT ? LINK_EDGES : 0);
  endfunction

  function automatic int contention_latency_bound(int port);
    return lone_latency_bound(port) + CONFLICT_EDGES;
  endfunction

  // CRC-32, reflected, bytes of a word from bits 7:0 up
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 32; b++) begin
      if (value[0] ^ word[b]) value = (value >> 1) ^ CRC_POLY_REFLECTED;
      else value = value >> 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_words(logic [31:0] words[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[i]) crc = crc32_step(crc, words[i]);
    return ~crc;
  endfunction

  // cluster word fields
  function automatic logic [31:0] cluster_word(int time_bin, int reserved, int channel, int charge, int flags);
    logic [31:0] word;
    word[31:23] = time_bin[8:0];
    word[22:19] = reserved[3:0];
    word[18:14] = channel[4:0];
    word[13:4] = charge[9:0];
    word[3:0] = flags[3:0];
    return word;
  endfunction

  function automatic logic [31:0] with_port(logic [31:0] word, int port);
    logic [31:0] result;
    result = word;
    result[22:19] = port[3:0];
    return result;
  endfunction

  function automatic int time_bin_of(logic [31:0] word);
    return int'(word[31:23]);
  endfunction

  function automatic int port_of(logic [31:0] word);
    return int'(word[22:19]);
  endfunction

  // ordering key of the merge tree
  function automatic int order_key(logic [31:0] word);
    return int'({word[31:23], word[22:19]});
  endfunction

  // downlink words
  function automatic logic [15:0] dl_word(logic [3:0] code, int low);
    return {code, low[11:0]};
  endfunction

  function automatic logic [31:0] header_word0(logic [7:0] link_id);
    return {VERSION, 8'd16, 8'h00, link_id};
  endfunction

  // xorshift64* generator, so that stimulus is the same on every simulator and start state
  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // records
  typedef enum byte {KIND_MUST, KIND_MAYBE} word_kind_e;
  typedef enum byte {STATE_PENDING, STATE_SENT, STATE_DROPPED, STATE_IGNORED} word_state_e;

  typedef struct {
    int port;
    logic [31:0] word;
    int at_edge;
    word_kind_e kind;
    word_state_e state;
    int out_edge;
    int frame;
    byte probe;
  } word_t;

  typedef struct {
    int port;
    int at_edge;
    bit definite;
  } drop_t;

  typedef struct {
    int dl_edge;
    longint time_ps;
    int lo;
    int hi;
    bit may_ignore;
    bit exact;
    bit unknown;
    logic [31:0] orbit;
    int bc;
    int base_lo;
    int base_hi;
    bit exact_order;
    string label;
  } trigger_t;

  typedef struct {
    int addr;
    int data;
    int lo;
    int hi;
  } config_t;

  typedef struct {
    longint fall_ps;
    longint rise_ps;
  } dl_reset_t;

  class page_rec;
    int frame;
    int count;
    int header_edge;
    bit stop;
    logic [15:0] drop_flags;
    bit dl_flag;
    bit merged_flag;
    int clusters;
    bit padded;
    int pad_edge;
    int trailer_edge;
    int slots;
  endclass

  class frame_rec;
    int number;
    logic [31:0] orbit;
    int bc;
    int opener;
    page_rec pages[$];
    bit complete;
    int trailer_edge;
    int words[$];
    int first_output;
  endclass

  // page monitor states
  typedef enum byte {MON_IDLE, MON_HEADER, MON_PAYLOAD, MON_TRAILER} monitor_e;

  class hpf_model;
    // clock of the core, in picoseconds
    longint core_period_ps;
    longint core_first_ps;

    // results
    int errors;
    int printed;
    int printed_kinds[string];
    int latency_max;
    int latency_count;
    int lone_latency_max;
    int lone_count;
    int contention_latency_max;
    int contention_count;
    int lone_port_max[PORTS];
    int lone_port_count[PORTS];
    int contention_port_max[PORTS];
    int contention_port_count[PORTS];
    int close_open_count[PORTS];
    int close_header_count[PORTS];
    longint payload_words;
    longint payload_slots;
    int measured_pages;
    int measure_from;
    int measure_to;
    int merges_definite;
    int exact_frames;
    int label_frames[string];
    int label_exact[string];
    int frames_checked;
    int pages_checked;
    int words_sent;
    int drops_definite;
    int skid_drops;

    // reset state of the core side
    bit judging;
    bit in_reset;
    bit epoch_open;
    int accept_edge;
    int last_present[PORTS];
    bit breaks_allowed;

    // epoch records
    word_t words[$];
    int pending[PORTS][$];
    int accepted_edges[PORTS][$];
    int sent_edges[PORTS][$];
    int presented_edges[PORTS][$];
    int break_edges[PORTS][$];
    drop_t drops[$];
    trigger_t triggers[$];
    config_t configs[$];
    frame_rec frames[$];
    int outputs[$];
    logic [15:0] throttle_log[$];
    bit next_trigger_exact;
    // names the frame that the next trigger opens, so a run can count its directed frames
    string next_trigger_label;

    // page monitor
    monitor_e monitor;
    logic [31:0] header[HEADER_WORDS];
    int header_count;
    logic [31:0] crc;
    int payload_count;
    bit padding;
    int next_page_seq;
    frame_rec current;
    page_rec page;
    bit expect_empty_stop;

    // downlink side
    int dl_edges;
    bit dl_previous_level;
    bit expect_data;
    logic [7:0] pending_addr;
    int dl_release_edge;
    bit bc_exact;
    bit bc_unknown;
    int sync_edge;
    logic [31:0] sync_orbit;
    int base_lo;
    int base_hi;
    dl_reset_t dl_resets[$];

    function new(longint period_ps, longint first_ps);
      core_period_ps = period_ps;
      core_first_ps = first_ps;
      monitor = MON_IDLE;
      dl_previous_level = 1;
      measure_from = NEVER;
      measure_to = NEVER;
    endfunction

    // reporting: every mismatch counts, and each kind of message is printed a few times
    function void fail(string message);
      string kind;
      int cut;
      errors++;
      cut = message.len();
      for (int i = 0; i < message.len(); i++) begin
        if (message[i] >= "0" && message[i] <= "9") begin
          cut = i;
          break;
        end
      end
      kind = message.substr(0, cut - 1);
      if (!printed_kinds.exists(kind)) printed_kinds[kind] = 0;
      printed_kinds[kind]++;
      if (printed_kinds[kind] <= 5 && printed < 200) begin
        $display("ERROR at %0t: %s", $realtime, message);
        printed++;
      end
    endfunction

    // core edge times
    function longint edge_time(int at_edge);
      return core_first_ps + longint'(at_edge - 1) * core_period_ps;
    endfunction

    function int edge_after(longint time_ps);
      if (time_ps < core_first_ps) return 1;
      return int'((time_ps - core_first_ps) / core_period_ps) + 2;
    endfunction

    function int edge_at_or_before(longint time_ps);
      if (time_ps < core_first_ps) return 0;
      return int'((time_ps - core_first_ps) / core_period_ps) + 1;
    endfunction

    // sorted-queue counts
    function int count_le(ref int values[$], input int limit);
      int low;
      int high;
      int middle;
      low = 0;
      high = values.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (values[middle] <= limit) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function int count_lt(ref int values[$], input int limit);
      return count_le(values, limit - 1);
    endfunction

    // configuration timeline: values a register may hold at an edge
    function void register_values(int addr, int at_edge, ref int values[$]);
      int settled;
      values.delete();
      case (addr)
        ADDR_LINK_ID: settled = LINK_ID_RESET;
        ADDR_PORT_ENABLE: settled = PORT_ENABLE_RESET;
        default: settled = WATERMARK_RESET;
      endcase
      foreach (configs[i]) begin
        if (configs[i].addr != addr) continue;
        if (configs[i].hi < at_edge) settled = configs[i].data;
        else if (configs[i].lo <= at_edge) values.push_back(configs[i].data);
      end
      values.push_front(settled);
    endfunction

    // 1 enabled, 0 disabled, 2 either
    function int enable_state(int port, int at_edge);
      int values[$];
      bit seen_on;
      bit seen_off;
      register_values(ADDR_PORT_ENABLE, at_edge, values);
      foreach (values[i]) begin
        if (values[i][port]) seen_on = 1;
        else seen_off = 1;
      end
      if (seen_on && seen_off) return 2;
      return seen_on ? 1 : 0;
    endfunction

    function bit link_id_allowed(int at_edge, logic [7:0] link_id);
      int values[$];
      register_values(ADDR_LINK_ID, at_edge, values);
      foreach (values[i]) if (values[i][7:0] == link_id) return 1;
      return 0;
    endfunction

    function string link_id_text(int at_edge);
      int values[$];
      string text;
      register_values(ADDR_LINK_ID, at_edge, values);
      text = "";
      foreach (values[i]) text = {text, $sformatf(" 0x%02h", values[i][7:0])};
      return text;
    endfunction

    // core reset
    function void core_reset_fall();
      judging = 1;
      if (epoch_open) finish_epoch(0);
      in_reset = 1;
      epoch_open = 0;
    endfunction

    function void core_reset_rise(int next_edge);
      in_reset = 0;
      epoch_open = 1;
      accept_edge = next_edge + 2;
      clear_epoch();
      dl_release_edge = dl_edges + 1;
      bc_exact = 0;
      bc_unknown = 0;
      base_lo = dl_release_edge - BC_START_EARLY;
      base_hi = dl_release_edge + BC_START_LATE;
    endfunction

    function void clear_epoch();
      words.delete();
      for (int p = 0; p < PORTS; p++) begin
        pending[p].delete();
        accepted_edges[p].delete();
        sent_edges[p].delete();
        presented_edges[p].delete();
        break_edges[p].delete();
        last_present[p] = -10;
      end
      drops.delete();
      triggers.delete();
      configs.delete();
      frames.delete();
      outputs.delete();
      throttle_log.delete();
      monitor = MON_IDLE;
      next_page_seq = 0;
      current = null;
      page = null;
      expect_empty_stop = 0;
      next_trigger_exact = 0;
      next_trigger_label = "";
    endfunction

    // downlink reset, for the frame flag
    function void dl_reset_fall(longint time_ps);
      dl_reset_t entry;
      entry.fall_ps = time_ps;
      entry.rise_ps = 64'h3FFF_FFFF_FFFF_FFFF;
      dl_resets.push_back(entry);
    endfunction

    function void dl_reset_rise(longint time_ps);
      if (dl_resets.size() > 0) dl_resets[dl_resets.size() - 1].rise_ps = time_ps;
    endfunction

    // 0 the core takes no event, 1 it takes it, 2 it may ignore it
    function int event_taken(int dl_edge);
      if (in_reset || !epoch_open) return 0;
      if (dl_edge < dl_release_edge + RELEASE_DL_EDGES) return 2;
      return 1;
    endfunction

    // orbit and crossing of a dl_clk edge, when they are exact
    function void exact_numbers(int dl_edge, output logic [31:0] orbit, output int bc);
      int distance;
      distance = dl_edge - sync_edge;
      orbit = sync_orbit + 32'(distance / CROSSINGS_PER_ORBIT);
      bc = distance % CROSSINGS_PER_ORBIT;
    endfunction

    // one dl_clk edge: the word sampled there and the level of dl_rst_n at it
    function void dl_edge(int at_edge, longint time_ps, logic [15:0] word, bit reset_level);
      bit decode;
      int taken;
      dl_edges = at_edge;
      // A word is decoded when dl_rst_n was high at the edge before. That gives the first-edge
      // rules of the specification at both the fall and the rise.
      decode = dl_previous_level;
      dl_previous_level = reset_level;
      if (!decode) begin
        expect_data = 0;
        return;
      end
      taken = event_taken(at_edge);
      if (expect_data) begin
        expect_data = 0;
        if (taken == 1) add_config(pending_addr, word, time_ps);
        else if (taken == 2) fail($sformatf("BENCH: configuration data sent at dl edge %0d, inside the core's release window", at_edge));
        return;
      end
      case (word[15:12])
        DL_TRIGGER: if (taken != 0) add_trigger(at_edge, time_ps, taken == 2);
        DL_SYNC: begin
          if (taken == 1) sync(at_edge);
          else if (taken == 2) fail($sformatf("BENCH: orbit sync sent at dl edge %0d, inside the core's release window", at_edge));
        end
        DL_CONFIG: begin
          expect_data = 1;
          pending_addr = word[7:0];
        end
        default: ;
      endcase
    endfunction

    function void sync(int at_edge);
      logic [31:0] orbit;
      int bc;
      logic [31:0] first_orbit;
      if (bc_exact) exact_numbers(at_edge, orbit, bc);
      else begin
        for (int base = base_lo; base <= base_hi; base++) begin
          orbit = 32'((at_edge - base) / CROSSINGS_PER_ORBIT);
          if (base == base_lo) first_orbit = orbit;
          else if (orbit != first_orbit) bc_unknown = 1;
        end
        if (bc_unknown) fail($sformatf("BENCH: orbit sync at dl edge %0d while the orbit number is not known", at_edge));
      end
      sync_orbit = orbit + 1;
      sync_edge = at_edge;
      bc_exact = 1;
      bc_unknown = 0;
    endfunction

    function void add_trigger(int at_edge, longint time_ps, bit may_ignore);
      trigger_t entry;
      entry.dl_edge = at_edge;
      entry.time_ps = time_ps;
      entry.lo = edge_after(time_ps);
      entry.hi = edge_at_or_before(time_ps + EVENT_WINDOW_PS);
      entry.may_ignore = may_ignore;
      entry.exact = bc_exact;
      entry.unknown = bc_unknown;
      if (bc_exact) exact_numbers(at_edge, entry.orbit, entry.bc);
      entry.base_lo = base_lo;
      entry.base_hi = base_hi;
      entry.exact_order = next_trigger_exact;
      entry.label = next_trigger_label;
      next_trigger_exact = 0;
      next_trigger_label = "";
      triggers.push_back(entry);
    endfunction

    function void add_config(logic [7:0] addr, logic [15:0] data, longint time_ps);
      config_t entry;
      entry.lo = edge_after(time_ps);
      entry.hi = edge_at_or_before(time_ps + EVENT_WINDOW_PS);
      if (addr == ADDR_LINK_ID) begin
        entry.addr = ADDR_LINK_ID;
        entry.data = int'(data[7:0]);
      end else if (addr == ADDR_PORT_ENABLE) begin
        entry.addr = ADDR_PORT_ENABLE;
        entry.data = int'(data);
      end else if (addr[7:4] == 4'h1) begin
        entry.addr = int'(addr);
        entry.data = int'(data[8:0]);
      end else return;
      configs.push_back(entry);
    endfunction

    function bit trigger_matches(int index, logic [31:0] orbit, int bc);
      int distance;
      if (triggers[index].unknown) return 1;
      if (triggers[index].exact) return triggers[index].orbit == orbit && triggers[index].bc == bc;
      for (int base = triggers[index].base_lo; base <= triggers[index].base_hi; base++) begin
        distance = triggers[index].dl_edge - base;
        if (distance < 0) continue;
        if (32'(distance / CROSSINGS_PER_ORBIT) == orbit && distance % CROSSINGS_PER_ORBIT == bc) return 1;
      end
      return 0;
    endfunction

    function string trigger_text(int index);
      if (triggers[index].exact)
        return $sformatf("trigger %0d (dl edge %0d, orbit %0d, crossing %0d)", index, triggers[index].dl_edge,
                         triggers[index].orbit, triggers[index].bc);
      return $sformatf("trigger %0d (dl edge %0d, crossing counted from dl edges %0d to %0d)", index,
                       triggers[index].dl_edge, triggers[index].base_lo, triggers[index].base_hi);
    endfunction

    // a word presented at a core edge
    function void present(int at_edge, int port, logic [31:0] data, byte probe);
      word_t entry;
      int enable;
      logic [31:0] out_word;
      if (in_reset || !epoch_open || at_edge < accept_edge) return;
      if (at_edge - last_present[port] < 2 && ((at_edge - accept_edge) >> 1) == ((last_present[port] - accept_edge) >> 1)) begin
        if (breaks_allowed) break_edges[port].push_back(at_edge);
        else fail($sformatf("BENCH: port %0d sent two words in one crossing (edges %0d and %0d)", port, last_present[port], at_edge));
      end
      last_present[port] = at_edge;
      enable = enable_state(port, at_edge);
      if (enable == 0) return;
      presented_edges[port].push_back(at_edge);
      out_word = with_port(data, port);
      if (port == PORTS - 1 && out_word == PADDING) begin
        drops.push_back('{port: port, at_edge: at_edge, definite: enable == 1});
        if (enable == 1) drops_definite++;
        return;
      end
      entry.port = port;
      entry.word = out_word;
      entry.at_edge = at_edge;
      entry.kind = enable == 1 ? KIND_MUST : KIND_MAYBE;
      entry.state = STATE_PENDING;
      entry.out_edge = -1;
      entry.frame = -1;
      entry.probe = probe;
      words.push_back(entry);
      pending[port].push_back(words.size() - 1);
    endfunction

    // occupancy bound at a word's edge: accepted before it minus sent up to it
    function int occupancy_bound(int port, int at_edge);
      return count_lt(accepted_edges[port], at_edge) - count_le(sent_edges[port], at_edge);
    endfunction

    // The skid buffer may be full at an edge when the port broke the rule at or before it and
    // its pair has not been quiet for SKID_DRAIN_EDGES since.
    function bit skid_may_be_full(int port, int at_edge);
      int from;
      int previous;
      int times[$];
      from = -1;
      foreach (break_edges[port][i]) if (break_edges[port][i] <= at_edge) from = break_edges[port][i];
      if (from < 0) return 0;
      foreach (presented_edges[port][i])
        if (presented_edges[port][i] >= from && presented_edges[port][i] <= at_edge) times.push_back(presented_edges[port][i]);
      foreach (presented_edges[port ^ 1][i])
        if (presented_edges[port ^ 1][i] >= from && presented_edges[port ^ 1][i] <= at_edge) times.push_back(presented_edges[port ^ 1][i]);
      times.sort();
      previous = from;
      foreach (times[i]) begin
        if (times[i] - previous >= SKID_DRAIN_EDGES) return 0;
        previous = times[i];
      end
      return 1;
    endfunction

    // a presented word that did not leave before a later word of its port
    function void skip_word(int index);
      int bound;
      bit skid_full;
      bound = occupancy_bound(words[index].port, words[index].at_edge);
      skid_full = skid_may_be_full(words[index].port, words[index].at_edge);
      if (words[index].kind == KIND_MAYBE) begin
        words[index].state = STATE_IGNORED;
        if (bound >= REGION_SIZE || skid_full) drops.push_back('{port: words[index].port, at_edge: words[index].at_edge, definite: 0});
        return;
      end
      words[index].state = STATE_DROPPED;
      if (bound >= REGION_SIZE || skid_full) begin
        drops.push_back('{port: words[index].port, at_edge: words[index].at_edge, definite: 1});
        drops_definite++;
        if (bound < REGION_SIZE) skid_drops++;
      end else
        fail($sformatf("port %0d word 0x%08h presented at edge %0d is missing, yet the port had at most %0d words in its region and its skid buffer cannot have been full (expected it in order before the next word of the port)",
                       words[index].port, words[index].word, words[index].at_edge, bound));
    endfunction

    // a cluster seen on ser_data
    function void output_cluster(int at_edge, logic [31:0] data);
      int port;
      int position;
      int index;
      int latency;
      port = port_of(data);
      position = -1;
      foreach (pending[port][i]) begin
        if (words[pending[port][i]].word == data) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        if (pending[port].size() > 0)
          fail($sformatf("unexpected cluster 0x%08h at edge %0d in frame %0d: no word of port %0d waits with this value (next expected 0x%08h, presented at edge %0d)",
                         data, at_edge, current.number, port, words[pending[port][0]].word, words[pending[port][0]].at_edge));
        else
          fail($sformatf("unexpected cluster 0x%08h at edge %0d in frame %0d: port %0d has no word waiting",
                         data, at_edge, current.number, port));
        return;
      end
      for (int i = 0; i < position; i++) skip_word(pending[port][i]);
      index = pending[port][position];
      for (int i = 0; i <= position; i++) void'(pending[port].pop_front());
      words[index].state = STATE_SENT;
      words[index].out_edge = at_edge;
      words[index].frame = current.number;
      accepted_edges[port].push_back(words[index].at_edge);
      sent_edges[port].push_back(at_edge);
      if (current.words.size() == 0) current.first_output = outputs.size();
      current.words.push_back(index);
      outputs.push_back(index);
      words_sent++;
      if (words[index].probe == PROBE_CLOSE) begin
        if (page.header_edge > words[index].at_edge) begin
          close_header_count[port]++;
          return;
        end
        close_open_count[port]++;
      end
      if (words[index].probe != PROBE_NONE) begin
        latency = latency_edges(words[index].at_edge, at_edge);
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (words[index].probe != PROBE_PAIR) begin
          lone_count++;
          lone_port_count[port]++;
          if (latency > lone_latency_max) lone_latency_max = latency;
          if (latency > lone_port_max[port]) lone_port_max[port] = latency;
        end else begin
          contention_count++;
          contention_port_count[port]++;
          if (latency > contention_latency_max) contention_latency_max = latency;
          if (latency > contention_port_max[port]) contention_port_max[port] = latency;
        end
      end
    endfunction

    // outputs after every core edge, sampled half a period later
    function void observe(int at_edge, bit valid, bit start, logic [31:0] data, logic [15:0] throttle);
      if (!judging) return;
      if (in_reset || !epoch_open || at_edge < accept_edge) begin
        if (throttle != 16'hFFFF)
          fail($sformatf("cl_throttle 0x%04h after edge %0d, expected 0xFFFF while the core is in reset or before its third edge", throttle, at_edge));
        if (valid || start || data != 0)
          fail($sformatf("ser_valid %0b ser_start %0b ser_data 0x%08h after edge %0d in reset, expected all zero", valid, start, data, at_edge));
        return;
      end
      throttle_log.push_back(throttle);
      step_monitor(at_edge, valid, start, data);
    endfunction

    function void step_monitor(int at_edge, bit valid, bit start, logic [31:0] data);
      if (!valid && (start || data != 0))
        fail($sformatf("ser_valid low after edge %0d with ser_start %0b and ser_data 0x%08h, expected zero", at_edge, start, data));
      case (monitor)
        MON_IDLE: begin
          if (valid) begin
            if (!start) fail($sformatf("ser_valid high without ser_start outside a page, edge %0d, data 0x%08h", at_edge, data));
            header[0] = data;
            header_count = 1;
            crc = crc32_step(32'hFFFF_FFFF, data);
            monitor = MON_HEADER;
          end
        end
        MON_HEADER: begin
          if (!valid) begin
            fail($sformatf("ser_valid low inside a header after word %0d, edge %0d", header_count, at_edge));
            monitor = MON_IDLE;
          end else begin
            if (start) fail($sformatf("ser_start high on header word %0d, edge %0d", header_count, at_edge));
            header[header_count] = data;
            header_count++;
            crc = crc32_step(crc, data);
            if (header_count == HEADER_WORDS) begin
              decode_header(at_edge - HEADER_WORDS + 1);
              payload_count = 0;
              padding = 0;
              monitor = MON_PAYLOAD;
            end
          end
        end
        MON_PAYLOAD: begin
          if (!valid) begin
            if (padding) fail($sformatf("ser_valid low inside padding, edge %0d", at_edge));
            else page.slots++;
          end else begin
            if (start) fail($sformatf("ser_start high inside a payload, edge %0d", at_edge));
            crc = crc32_step(crc, data);
            payload_count++;
            if (data == PADDING) begin
              if (!padding) begin
                padding = 1;
                page.padded = 1;
                page.pad_edge = at_edge;
              end
            end else begin
              if (padding) fail($sformatf("cluster 0x%08h after padding started, edge %0d", data, at_edge));
              page.slots++;
              page.clusters++;
              output_cluster(at_edge, data);
            end
            if (payload_count == PAYLOAD_WORDS) monitor = MON_TRAILER;
          end
        end
        MON_TRAILER: begin
          if (!valid) begin
            fail($sformatf("no trailer right after the last payload word, edge %0d", at_edge));
            monitor = MON_IDLE;
          end else begin
            if (start) fail($sformatf("ser_start high on a trailer, edge %0d", at_edge));
            if (data != ~crc) fail($sformatf("trailer 0x%08h at edge %0d, expected CRC-32 0x%08h (frame %0d page %0d)",
                                             data, at_edge, ~crc, page.frame, page.count));
            end_page(at_edge);
            monitor = MON_IDLE;
          end
        end
        default: ;
      endcase
    endfunction

    function void decode_header(int header_edge);
      logic [7:0] link_id;
      int frame_seq;
      int page_count;
      logic [31:0] orbit;
      int bc;
      page_rec previous;
      link_id = header[0][7:0];
      if (header[0][31:8] != header_word0(8'h00) >> 8)
        fail($sformatf("header word 0 is 0x%08h at edge %0d, expected version 0x01, length 16 and zero", header[0], header_edge));
      if (!link_id_allowed(header_edge, link_id))
        fail($sformatf("header link ID 0x%02h at edge %0d, expected one of%s", link_id, header_edge, link_id_text(header_edge)));
      if (header[2][15:12] != 0 || header[3][15:3] != 0)
        fail($sformatf("reserved header bits set at edge %0d: word 2 0x%08h, word 3 0x%08h", header_edge, header[2], header[3]));
      for (int i = 6; i < HEADER_WORDS; i++)
        if (header[i] != 0) fail($sformatf("header word %0d is 0x%08h at edge %0d, expected zero", i, header[i], header_edge));
      if (header[4] != 32'(next_page_seq))
        fail($sformatf("page sequence number %0d at edge %0d, expected %0d", header[4], header_edge, next_page_seq));
      next_page_seq++;
      frame_seq = int'(header[5]);
      page_count = int'(header[2][31:16]);
      orbit = header[1];
      bc = int'(header[2][11:0]);
      if (current == null || current.complete) begin
        if (frame_seq != frames.size() || page_count != 0)
          fail($sformatf("header at edge %0d opens frame %0d page %0d, expected frame %0d page 0", header_edge, frame_seq, page_count, frames.size()));
        current = new;
        current.number = frames.size();
        current.orbit = orbit;
        current.bc = bc;
        current.opener = -2;
        frames.push_back(current);
        if (current.number == 0 && (orbit != 0 || bc != 0))
          fail($sformatf("frame 0 reports orbit %0d crossing %0d, expected 0 and 0 for the frame opened by the core reset", orbit, bc));
        previous = null;
      end else begin
        previous = current.pages[current.pages.size() - 1];
        if (frame_seq != current.number || page_count != current.pages.size())
          fail($sformatf("header at edge %0d shows frame %0d page %0d, expected frame %0d page %0d", header_edge, frame_seq, page_count,
                         current.number, current.pages.size()));
        if (orbit != current.orbit || bc != current.bc)
          fail($sformatf("frame %0d page %0d reports orbit %0d crossing %0d, its first page %0d and %0d", current.number,
                         current.pages.size(), orbit, bc, current.orbit, current.bc));
      end
      page = new;
      page.frame = current.number;
      page.count = current.pages.size();
      page.header_edge = header_edge;
      page.stop = header[3][0];
      page.merged_flag = header[3][1];
      page.dl_flag = header[3][2];
      page.drop_flags = header[3][31:16];
      page.pad_edge = NEVER;
      if (previous != null) begin
        if ((previous.drop_flags & ~page.drop_flags) != 0 || (previous.merged_flag && !page.merged_flag) ||
            (previous.dl_flag && !page.dl_flag))
          fail($sformatf("frame %0d page %0d loses flags of its previous page: word 3 0x%08h after drop 0x%04h merged %0b reset %0b",
                         current.number, page.count, header[3], previous.drop_flags, previous.merged_flag, previous.dl_flag));
      end
      if (expect_empty_stop && !page.stop)
        fail($sformatf("frame %0d page %0d follows a padded page without the stop bit, but has no stop bit itself", current.number, page.count));
      current.pages.push_back(page);
    endfunction

    function void end_page(int at_edge);
      page.trailer_edge = at_edge;
      pages_checked++;
      if (expect_empty_stop && page.clusters != 0)
        fail($sformatf("frame %0d stop page %0d follows a padded page but carries %0d clusters", page.frame, page.count, page.clusters));
      expect_empty_stop = !page.stop && page.padded;
      if (page.header_edge >= measure_from && at_edge <= measure_to) begin
        payload_slots += page.slots;
        payload_words += page.clusters;
        measured_pages++;
      end
      if (page.stop) begin
        current.complete = 1;
        current.trailer_edge = at_edge;
      end
    endfunction

    // end of an epoch: at a core reset (cut short) or at the end of the run (drained)
    function void finish_epoch(bit drained);
      int frame_count;
      int opener_of[$];
      int merged_into[$];
      int tail_lo;
      int tail_hi;
      int lower[$];
      int upper[$];
      if (drained) begin
        if (monitor != MON_IDLE) fail("a page was still being sent at the end of the run");
        for (int p = 0; p < PORTS; p++) begin
          while (pending[p].size() > 0) begin
            skip_word(pending[p][0]);
            void'(pending[p].pop_front());
          end
        end
        if (current != null && !current.complete) fail($sformatf("frame %0d never sent its stop page", current.number));
      end
      frame_count = frames.size();
      map_frames(drained, opener_of, merged_into, tail_lo, tail_hi);
      frame_windows(frame_count, opener_of, tail_lo, tail_hi, lower, upper);
      check_merges(opener_of, merged_into, frame_count);
      check_pages(frame_count, lower, upper);
      check_flags(frame_count, merged_into, lower, upper);
      check_order(frame_count);
      check_throttles();
      frames_checked += frame_count;
    endfunction

    // which trigger opened each frame, from the orbit and crossing in its header
    function void map_frames(bit drained, ref int opener_of[$], ref int merged_into[$], ref int tail_lo, ref int tail_hi);
      int next;
      int found;
      opener_of.delete();
      merged_into.delete();
      foreach (triggers[i]) merged_into.push_back(-2);
      tail_lo = NEVER;
      tail_hi = NEVER;
      next = 0;
      foreach (frames[f]) begin
        if (f == 0) begin
          opener_of.push_back(-1);
          frames[f].opener = -1;
          continue;
        end
        found = -1;
        for (int j = next; j < triggers.size(); j++) begin
          if (trigger_matches(j, frames[f].orbit, frames[f].bc)) begin
            found = j;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("frame %0d reports orbit %0d crossing %0d, which matches no trigger from %0d on", f, frames[f].orbit,
                         frames[f].bc, next));
          return;
        end
        opener_of.push_back(found);
        frames[f].opener = found;
        for (int j = next; j < found; j++) merged_into[j] = f - 1;
        next = found + 1;
      end
      // triggers after the last opener
      if (frames.size() > 0 && frames[frames.size() - 1].complete) begin
        if (next >= triggers.size()) begin
          fail($sformatf("frame %0d sent its stop page, but no trigger closed it", frames.size() - 1));
          return;
        end
        // the closing trigger is the last one after a drain, and one of the rest otherwise
        tail_lo = triggers[next].lo;
        tail_hi = triggers[triggers.size() - 1].hi;
        if (drained) begin
          for (int j = next; j < triggers.size() - 1; j++) merged_into[j] = frames.size() - 1;
          opener_of.push_back(triggers.size() - 1);
          merged_into[triggers.size() - 1] = -1;
          tail_lo = triggers[triggers.size() - 1].lo;
        end
      end else if (drained) begin
        if (frames.size() == 0) begin
          foreach (triggers[j])
            if (!triggers[j].may_ignore) fail($sformatf("%s closed frame 0, but frame 0 sent no page", trigger_text(j)));
        end else
          for (int j = next; j < triggers.size(); j++) merged_into[j] = frames.size() - 1;
      end
      foreach (opener_of[f]) if (opener_of[f] >= 0) merged_into[opener_of[f]] = -1;
    endfunction

    // boundary edge of each frame: inside its trigger's window and consistent with the words
    function void frame_windows(int frame_count, ref int opener_of[$], input int tail_lo, input int tail_hi, ref int lower[$], ref int upper[$]);
      int latest;
      int earliest[$];
      int first_word;
      lower.delete();
      upper.delete();
      for (int f = 0; f <= frame_count; f++) begin
        if (f == 0) begin
          lower.push_back(accept_edge);
          upper.push_back(accept_edge);
        end else if (f < opener_of.size()) begin
          lower.push_back(triggers[opener_of[f]].lo);
          upper.push_back(triggers[opener_of[f]].hi);
        end else if (f == frame_count) begin
          lower.push_back(tail_lo);
          upper.push_back(tail_hi);
        end else begin
          lower.push_back(NEVER);
          upper.push_back(NEVER);
        end
      end
      // earliest word edge of frames f and later
      earliest.delete();
      for (int f = 0; f <= frame_count; f++) earliest.push_back(NEVER);
      for (int f = frame_count - 1; f >= 0; f--) begin
        first_word = earliest[f + 1];
        foreach (frames[f].words[i]) if (words[frames[f].words[i]].at_edge < first_word) first_word = words[frames[f].words[i]].at_edge;
        earliest[f] = first_word;
      end
      latest = -1;
      for (int f = 0; f <= frame_count; f++) begin
        if (f > 0) begin
          if (lower[f] <= latest) lower[f] = latest + 1;
          if (upper[f] > earliest[f]) upper[f] = earliest[f];
          if (lower[f] > upper[f] && upper[f] != NEVER)
            fail($sformatf("frame %0d boundary: its trigger allows edges %0d to %0d, but frame %0d has a word from edge %0d and frame %0d one from edge %0d",
                           f, f < opener_of.size() ? triggers[opener_of[f]].lo : tail_lo, f < opener_of.size() ? triggers[opener_of[f]].hi : tail_hi,
                           f - 1, latest, f, earliest[f]));
        end
        if (f < frame_count) foreach (frames[f].words[i]) if (words[frames[f].words[i]].at_edge > latest) latest = words[frames[f].words[i]].at_edge;
      end
    endfunction

    // frames held when each trigger acted
    function void check_merges(ref int opener_of[$], ref int merged_into[$], input int frame_count);
      int open_frame;
      int released_sure;
      int released_possible;
      int held_max;
      int held_min;
      int next_opener;
      open_frame = 0;
      next_opener = 1;
      foreach (triggers[j]) begin
        if (merged_into[j] == -2) continue;
        released_sure = 0;
        released_possible = 0;
        for (int g = 0; g < open_frame && g < frame_count; g++) begin
          if (!frames[g].complete) continue;
          if (frames[g].trailer_edge + RELEASE_MARGIN < triggers[j].lo) released_sure++;
          if (frames[g].trailer_edge < triggers[j].hi) released_possible++;
        end
        held_max = 1 + open_frame - released_sure;
        held_min = 1 + open_frame - released_possible;
        if (merged_into[j] == -1) begin
          if (held_min >= FRAMES_HELD)
            fail($sformatf("%s opened frame %0d although %0d frames were held", trigger_text(j), open_frame + 1, held_min));
          open_frame++;
        end else if (!triggers[j].may_ignore) begin
          if (held_max < FRAMES_HELD)
            fail($sformatf("%s opened no frame (merged into frame %0d or lost), although at most %0d frames were held",
                           trigger_text(j), merged_into[j], held_max));
          else if (held_min >= FRAMES_HELD) merges_definite++;
        end
      end
    endfunction

    // stop bits, padding and page starts
    function void check_pages(int frame_count, ref int lower[$], ref int upper[$]);
      int remaining;
      int close_lo;
      int close_hi;
      page_rec pg;
      for (int f = 0; f < frame_count; f++) begin
        close_lo = lower[f + 1];
        close_hi = upper[f + 1];
        remaining = 0;
        foreach (frames[f].pages[i]) remaining += frames[f].pages[i].clusters;
        foreach (frames[f].pages[i]) begin
          pg = frames[f].pages[i];
          if (pg.trailer_edge == 0) break;
          if (pg.stop) begin
            if (close_lo > pg.header_edge)
              fail($sformatf("frame %0d page %0d has the stop bit at edge %0d, before its frame can have closed (edge %0d at the earliest)",
                             f, i, pg.header_edge, close_lo));
          end else begin
            if (pg.clusters == 0) fail($sformatf("frame %0d page %0d has no stop bit and carries no cluster", f, i));
            if (frames[f].complete && close_hi != NEVER && close_hi + CLOSE_MARGIN <= pg.header_edge && remaining <= PAYLOAD_WORDS)
              fail($sformatf("frame %0d page %0d at edge %0d has no stop bit, yet the frame closed by edge %0d and only %0d clusters were left",
                             f, i, pg.header_edge, close_hi, remaining));
            if (pg.padded && close_lo > pg.pad_edge)
              fail($sformatf("frame %0d page %0d pads from edge %0d, before its frame can have closed (edge %0d at the earliest)",
                             f, i, pg.pad_edge, close_lo));
          end
          remaining -= pg.clusters;
        end
      end
    endfunction

    // drop, merged-trigger and downlink-reset flags
    function void check_flags(int frame_count, ref int merged_into[$], ref int lower[$], ref int upper[$]);
      logic [15:0] drop_must;
      logic [15:0] drop_may;
      logic [15:0] drop_before;
      bit merged_must;
      bit merged_may;
      bit merged_before;
      bit reset_must;
      bit reset_may;
      bit reset_before;
      longint open_sure_from;
      longint open_sure_to;
      longint open_may_from;
      longint open_may_to;
      page_rec pg;
      for (int f = 0; f < frame_count; f++) begin
        drop_must = 0;
        drop_may = 0;
        foreach (drops[i]) begin
          if (drops[i].at_edge >= upper[f] && drops[i].at_edge < lower[f + 1] && drops[i].definite) drop_must[drops[i].port] = 1;
          if (drops[i].at_edge >= lower[f] && drops[i].at_edge < upper[f + 1]) drop_may[drops[i].port] = 1;
        end
        merged_must = 0;
        merged_may = 0;
        foreach (triggers[j]) begin
          if (merged_into[j] != f) continue;
          merged_may = 1;
          if (!triggers[j].may_ignore) merged_must = 1;
        end
        open_sure_from = edge_time(upper[f]);
        open_sure_to = lower[f + 1] >= NEVER ? 64'h3FFF_FFFF_FFFF_FFFF : edge_time(lower[f + 1]);
        open_may_from = edge_time(lower[f]);
        open_may_to = upper[f + 1] >= NEVER ? 64'h3FFF_FFFF_FFFF_FFFF : edge_time(upper[f + 1]);
        reset_must = 0;
        reset_may = 0;
        foreach (dl_resets[r]) begin
          longint from;
          from = dl_resets[r].fall_ps + DL_RESET_SEEN_AFTER_FALL_PS;
          if (open_sure_from > from) from = open_sure_from;
          if (from < open_sure_to && from <= dl_resets[r].rise_ps) reset_must = 1;
          if (open_may_from <= dl_resets[r].rise_ps + DL_RESET_SEEN_AFTER_RISE_PS && open_may_to > dl_resets[r].fall_ps) reset_may = 1;
        end
        foreach (frames[f].pages[i]) begin
          pg = frames[f].pages[i];
          if (pg.trailer_edge == 0) break;
          drop_before = 0;
          foreach (drops[k])
            if (drops[k].at_edge >= lower[f] && drops[k].at_edge < upper[f + 1] && drops[k].at_edge < pg.header_edge) drop_before[drops[k].port] = 1;
          merged_before = 0;
          foreach (triggers[j]) if (merged_into[j] == f && triggers[j].lo < pg.header_edge) merged_before = 1;
          reset_before = 0;
          foreach (dl_resets[r])
            if (dl_resets[r].fall_ps < edge_time(pg.header_edge) && open_may_from <= dl_resets[r].rise_ps + DL_RESET_SEEN_AFTER_RISE_PS &&
                open_may_to > dl_resets[r].fall_ps) reset_before = 1;
          if ((pg.drop_flags & ~drop_before) != 0)
            fail($sformatf("frame %0d page %0d drop flags 0x%04h, but only ports 0x%04h can have dropped a word before its header",
                           f, i, pg.drop_flags, drop_before));
          if (pg.merged_flag && !merged_before)
            fail($sformatf("frame %0d page %0d has the merged-trigger flag, but no trigger can have been merged into it", f, i));
          if (pg.dl_flag && !reset_before)
            fail($sformatf("frame %0d page %0d has the downlink-reset flag, but the frame was not open during a downlink reset", f, i));
          if (pg.stop) begin
            if ((drop_must & ~pg.drop_flags) != 0)
              fail($sformatf("frame %0d stop page drop flags 0x%04h, expected at least 0x%04h (at most 0x%04h)", f, pg.drop_flags,
                             drop_must, drop_may));
            if (merged_must && !pg.merged_flag)
              fail($sformatf("frame %0d stop page lacks the merged-trigger flag, but a trigger was merged into it", f));
            if (reset_must && !pg.dl_flag)
              fail($sformatf("frame %0d stop page lacks the downlink-reset flag, but the frame was open during a downlink reset", f));
          end
        end
      end
    endfunction

    // exact key order of frames whose clusters were all in before the tree took the first one
    function void check_order(int frame_count);
      int last_edge_in;
      int behind[PORTS];
      bit premise;
      bit monotone;
      int previous_bin[PORTS];
      int position;
      int index;
      int previous;
      string label;
      for (int f = 0; f < frame_count; f++) begin
        label = frames[f].opener >= 0 ? triggers[frames[f].opener].label : "";
        if (label != "") begin
          if (!label_frames.exists(label)) begin
            label_frames[label] = 0;
            label_exact[label] = 0;
          end
          label_frames[label]++;
        end
        if (!frames[f].complete || frames[f].words.size() < 2) begin
          if (frames[f].opener >= 0 && triggers[frames[f].opener].exact_order)
            fail($sformatf("frame %0d was meant for the exact-order check but is incomplete or has under two clusters", f));
          continue;
        end
        last_edge_in = -1;
        for (int p = 0; p < PORTS; p++) begin
          behind[p] = 0;
          previous_bin[p] = -1;
        end
        monotone = 1;
        foreach (frames[f].words[i]) begin
          index = frames[f].words[i];
          if (words[index].at_edge > last_edge_in) last_edge_in = words[index].at_edge;
          if (time_bin_of(words[index].word) < previous_bin[words[index].port]) monotone = 0;
          previous_bin[words[index].port] = time_bin_of(words[index].word);
        end
        position = frames[f].first_output - 1;
        while (position >= 0 && words[outputs[position]].out_edge > last_edge_in + ORDER_MARGIN) begin
          behind[words[outputs[position]].port]++;
          position--;
        end
        premise = 1;
        for (int p = 0; p < PORTS; p++) if (behind[p] <= ORDER_BACKLOG) premise = 0;
        if (premise && monotone) begin
          exact_frames++;
          if (label != "") label_exact[label]++;
          previous = -1;
          foreach (frames[f].words[i]) begin
            index = frames[f].words[i];
            if (order_key(words[index].word) < previous) begin
              fail($sformatf("frame %0d leaves out of key order: 0x%08h (port %0d, time bin %0d) at edge %0d after a larger key",
                             f, words[index].word, words[index].port, time_bin_of(words[index].word), words[index].out_edge));
              break;
            end
            previous = order_key(words[index].word);
          end
        end else if (frames[f].opener >= 0 && triggers[frames[f].opener].exact_order)
          fail($sformatf("frame %0d was meant for the exact-order check, but its premise did not hold (earlier frame still draining %0b, time bins non-decreasing %0b)",
                         f, premise, monotone));
      end
    endfunction

    // throttle against the occupancy bounds, the watermark and the port enable
    function void check_throttles();
      int count;
      int accepted[];
      int unresolved[];
      int sent[];
      int wm_settled[];
      int wm_low[];
      int wm_high[];
      int en_settled[];
      int en_low[];
      int en_high[];
      int at_edge;
      int index;
      int upper_bound;
      int lower_bound;
      bit high_ok;
      bit low_ok;
      bit reported;
      int value;
      count = throttle_log.size();
      if (count == 0) return;
      accepted = new[count];
      unresolved = new[count];
      sent = new[count];
      wm_settled = new[count];
      wm_low = new[count];
      wm_high = new[count];
      en_settled = new[count];
      en_low = new[count];
      en_high = new[count];
      for (int p = 0; p < PORTS; p++) begin
        foreach (accepted[i]) begin
          accepted[i] = 0;
          unresolved[i] = 0;
          sent[i] = 0;
          wm_settled[i] = WATERMARK_RESET;
          en_settled[i] = 1;
        end
        foreach (words[i]) begin
          if (words[i].port != p) continue;
          index = words[i].at_edge - accept_edge;
          if (index >= 0 && index < count) begin
            if (words[i].state == STATE_SENT) accepted[index]++;
            else if (words[i].state == STATE_PENDING) unresolved[index]++;
          end
          if (words[i].state == STATE_SENT) begin
            index = words[i].out_edge - accept_edge;
            if (index >= 0 && index < count) sent[index]++;
          end
        end
        for (int i = 1; i < count; i++) begin
          accepted[i] += accepted[i - 1];
          unresolved[i] += unresolved[i - 1];
          sent[i] += sent[i - 1];
        end
        foreach (configs[c]) begin
          if (configs[c].addr == ADDR_WATERMARK + p) begin
            for (int i = configs[c].hi - accept_edge + 1; i < count; i++) if (i >= 0) wm_settled[i] = configs[c].data;
          end else if (configs[c].addr == ADDR_PORT_ENABLE) begin
            for (int i = configs[c].hi - accept_edge + 1; i < count; i++) if (i >= 0) en_settled[i] = configs[c].data[p];
          end
        end
        foreach (wm_low[i]) begin
          wm_low[i] = wm_settled[i];
          wm_high[i] = wm_settled[i];
          en_low[i] = en_settled[i];
          en_high[i] = en_settled[i];
        end
        foreach (configs[c]) begin
          if (configs[c].addr == ADDR_WATERMARK + p) value = configs[c].data;
          else if (configs[c].addr == ADDR_PORT_ENABLE) value = configs[c].data[p];
          else continue;
          for (int i = configs[c].lo - accept_edge; i <= configs[c].hi - accept_edge && i < count; i++) begin
            if (i < 0) continue;
            if (configs[c].addr == ADDR_PORT_ENABLE) begin
              if (value < en_low[i]) en_low[i] = value;
              if (value > en_high[i]) en_high[i] = value;
            end else begin
              if (value < wm_low[i]) wm_low[i] = value;
              if (value > wm_high[i]) wm_high[i] = value;
            end
          end
        end
        reported = 0;
        for (int i = 0; i < count; i++) begin
          high_ok = 0;
          low_ok = 0;
          for (int k = i - THROTTLE_LAG_EDGES; k <= i; k++) begin
            if (k < 0) continue;
            upper_bound = accepted[k] + unresolved[k] - sent[k];
            if (upper_bound > REGION_SIZE) upper_bound = REGION_SIZE;
            lower_bound = accepted[k] - sent[k] - READ_AHEAD_BOUND;
            if (lower_bound < 0) lower_bound = 0;
            if (en_low[k] == 0 || upper_bound >= wm_low[k]) high_ok = 1;
            if (en_high[k] == 1 && lower_bound < wm_high[k]) low_ok = 1;
          end
          at_edge = accept_edge + i;
          if (throttle_log[i][p] && !high_ok) begin
            if (!reported) fail($sformatf("cl_throttle[%0d] high after edge %0d, but the port is enabled and its occupancy is at most %0d, under watermark %0d",
                                          p, at_edge, accepted[i] + unresolved[i] - sent[i], wm_low[i]));
            else errors++;
            reported = 1;
          end else if (!throttle_log[i][p] && !low_ok) begin
            if (!reported) fail($sformatf("cl_throttle[%0d] low after edge %0d, but %s",
                                          p, at_edge, en_high[i] == 0 ? "the port is disabled" :
                                          $sformatf("its occupancy is at least %0d, at or over watermark %0d", accepted[i] - sent[i] - READ_AHEAD_BOUND, wm_high[i])));
            else errors++;
            reported = 1;
          end else reported = 0;
        end
      end
    endfunction

    // end of the run
    function void finish();
      if (epoch_open) finish_epoch(1);
      epoch_open = 0;
      judging = 0;
    endfunction

    // A word seen on ser_data half a period after edge n is sampled downstream at edge n + 1.
    function int latency_edges(int presented_edge, int output_edge);
      return output_edge + 1 - presented_edge;
    endfunction

    // clusters per thousand payload slots of the measured pages
    function int throughput_per_kcycle();
      if (payload_slots == 0) return 0;
      return int'((payload_words * 1000) / payload_slots);
    endfunction
  endclass

endpackage
