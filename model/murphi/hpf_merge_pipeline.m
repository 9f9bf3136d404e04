-- Read control, head buffers and merge tree, cycle by cycle

const
  PORTS: 4;
  BANKS: 2;
  HEAD_DEPTH: 2;
  REGION_DEPTH: 2;
  NODE_DEPTH: 2;
  BINS: 2;
  MAX_CLUSTERS: 3;
  MAX_CLOSES: 2;

  -- cycles from the region write to the word leaving the root buffer
  LATENCY: 5;

  -- quiet cycles in which any held cluster or marker must leave
  DRAIN_BOUND: 12;

  -- The packer can hold the root for header, trailer and stop-page cycles.
  -- A stall is only tried while the root buffer holds a word.
  SINK_STALLS: true;

  -- Set true to check the older claim that a cluster is never passed by a
  -- larger key that was accepted after it. The claim is false, and the run
  -- script expects this switch to give a counterexample. The latency and
  -- drain timers are left off in that run to keep it short.
  STRONG_ORDER: false;

  -- Set true to put a register between the read control and level 1. The
  -- run script expects the exact-order check to fail with it.
  LEAF_FLAG_REGISTERED: false;

  -- Level-1 node 1 reaches the root through a credit-based link of
  -- LINK_DEPTH entries, as level-1 node 5 reaches level-2 node 2 in the
  -- block. The link adds one cycle to banks behind it.
  LINK: true;
  LINK_DEPTH: 3;
  LINK_SIDE: 1;

  -- Set false to drop the child's head and flag from the link's flag. The
  -- run script expects the exact-order check to fail with it.
  LINK_FLAG_CHILD_TERM: true;

  -- Set true to register the link's flag, one cycle behind the data of the
  -- sibling subtree. The run script expects the exact-order check to fail
  -- with it.
  LINK_FLAG_REGISTERED: false;

  NODES: 3;
  ROOT: 2;
  KEYS: BINS * PORTS;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  node_t: 0..NODES-1;
  side_t: 0..1;
  bin_t: 0..BINS-1;
  arrival_t: 0..BINS;
  seq_t: 0..MAX_CLUSTERS-1;
  count_t: 0..MAX_CLUSTERS;
  frame_t: 0..MAX_CLOSES;
  key_t: 0..KEYS-1;
  kind_t: enum { CLUSTER, MARKER };

  item_t: record
    kind: kind_t;
    port: port_t;
    seq: seq_t;
    bin: bin_t;
    frame: frame_t;
  end;

  region_t: record
    written: count_t;
    read: count_t;
    frame_end: array[0..MAX_CLOSES-1] of count_t;
    frame_end_count: 0..MAX_CLOSES;
    data: array[seq_t] of bin_t;
  end;

  head_t: record
    entry: array[0..HEAD_DEPTH-1] of item_t;
    count: 0..HEAD_DEPTH;
  end;

  flight_t: record
    valid: boolean;
    port: port_t;
    item: item_t;
  end;

  node_state_t: record
    entry: array[0..NODE_DEPTH-1] of item_t;
    count: 0..NODE_DEPTH;
    flag: boolean;
  end;

  link_t: record
    entry: array[0..LINK_DEPTH-1] of item_t;
    count: 0..LINK_DEPTH;
    credits: 0..LINK_DEPTH;
    credit_return: boolean;
    flag: boolean;
  end;

  -- none, left cluster, right cluster, marker pair
  choice_t: 0..3;

var
  region: array[port_t] of region_t;
  head: array[port_t] of head_t;
  flight: array[bank_t] of flight_t;
  last_grant: array[bank_t] of side_t;
  node: array[node_t] of node_state_t;
  leaf_register: array[port_t] of boolean;
  link: link_t;

  -- environment
  closes: 0..MAX_CLOSES;
  arrivals: count_t;
  sent_last_cycle: array[port_t] of boolean;

  -- checking state
  accepted_bin: array[port_t] of array[seq_t] of bin_t;
  accepted_frame: array[port_t] of array[seq_t] of frame_t;
  emitted: array[port_t] of count_t;
  out_frame: frame_t;
  last_out_key: key_t;
  taken: array[frame_t] of boolean;
  late: array[frame_t] of boolean;
  lone_active: boolean;
  lone_port: port_t;
  lone_seq: seq_t;
  lone_age: 0..LATENCY+1;
  drain_cycles: 0..DRAIN_BOUND;
  arrival_cycle: count_t;
  accepted_cycle: array[port_t] of array[seq_t] of count_t;
  out_latest: array[key_t] of count_t;


function key(item: item_t): key_t;
begin
  return item.bin * PORTS + item.port;
end;


-- leaf side

function region_limit(p: port_t): count_t;
begin
  if region[p].frame_end_count > 0 then
    return region[p].frame_end[0];
  else
    return region[p].written;
  end;
end;

function in_flight(p: port_t): 0..1;
begin
  if flight[p / 2].valid & flight[p / 2].port = p then
    return 1;
  else
    return 0;
  end;
end;

function cluster_in_flight(p: port_t): boolean;
begin
  return in_flight(p) = 1 & flight[p / 2].item.kind = CLUSTER;
end;

function head_holds_cluster(p: port_t): boolean;
begin
  return exists i: 0..HEAD_DEPTH-1 do
    i < head[p].count & head[p].entry[i].kind = CLUSTER
  end;
end;

-- Combinational, with no register before level 1.
function leaf_flag(p: port_t): boolean;
begin
  return region[p].read = region_limit(p)
       & !cluster_in_flight(p)
       & !head_holds_cluster(p);
end;


-- link

function linked(n: node_t; s: side_t): boolean;
begin
  return LINK & n = ROOT & s = LINK_SIDE;
end;

-- cycles that a lone cluster of port p spends in the link
function link_delay(p: port_t): 0..1;
begin
  if LINK & p / 2 = LINK_SIDE then
    return 1;
  else
    return 0;
  end;
end;

function link_holds_cluster(): boolean;
begin
  return exists i: 0..LINK_DEPTH-1 do
    i < link.count & link.entry[i].kind = CLUSTER
  end;
end;

-- The send half pops the child whenever it has a head and a credit.
function link_sends(): boolean;
begin
  return LINK & node[LINK_SIDE].count > 0 & link.credits > 0;
end;

function link_child_done(): boolean;
begin
  if node[LINK_SIDE].count > 0 then
    return node[LINK_SIDE].entry[0].kind = MARKER;
  else
    return node[LINK_SIDE].flag;
  end;
end;

function link_flag_next(): boolean;
begin
  if LINK_FLAG_CHILD_TERM then
    return !link_holds_cluster() & link_child_done();
  else
    return !link_holds_cluster();
  end;
end;


-- tree inputs

function child_has_head(n: node_t; s: side_t): boolean;
begin
  if linked(n, s) then
    return link.count > 0;
  elsif n = ROOT then
    return node[s].count > 0;
  else
    return head[2 * n + s].count > 0;
  end;
end;

function child_head(n: node_t; s: side_t): item_t;
begin
  if linked(n, s) then
    return link.entry[0];
  elsif n = ROOT then
    return node[s].entry[0];
  else
    return head[2 * n + s].entry[0];
  end;
end;

function child_kind(n: node_t; s: side_t): kind_t;
begin
  if linked(n, s) then
    return link.entry[0].kind;
  elsif n = ROOT then
    return node[s].entry[0].kind;
  else
    return head[2 * n + s].entry[0].kind;
  end;
end;

function child_frame(n: node_t; s: side_t): frame_t;
begin
  if linked(n, s) then
    return link.entry[0].frame;
  elsif n = ROOT then
    return node[s].entry[0].frame;
  else
    return head[2 * n + s].entry[0].frame;
  end;
end;

function child_key(n: node_t; s: side_t): key_t;
begin
  if linked(n, s) then
    return key(link.entry[0]);
  elsif n = ROOT then
    return key(node[s].entry[0]);
  else
    return key(head[2 * n + s].entry[0]);
  end;
end;

function child_flag(n: node_t; s: side_t): boolean;
begin
  if linked(n, s) then
    if LINK_FLAG_REGISTERED then
      return link.flag;
    else
      return link_flag_next();
    end;
  elsif n = ROOT then
    return node[s].flag;
  elsif LEAF_FLAG_REGISTERED then
    return leaf_register[2 * n + s];
  else
    return leaf_flag(2 * n + s);
  end;
end;

function side_empty(n: node_t; s: side_t): boolean;
begin
  if child_has_head(n, s) then
    return child_kind(n, s) = MARKER;
  else
    return child_flag(n, s);
  end;
end;

function node_holds_cluster(n: node_t): boolean;
begin
  return exists i: 0..NODE_DEPTH-1 do
    i < node[n].count & node[n].entry[i].kind = CLUSTER
  end;
end;

-- Compare, select and pop of one node, from the registered state.
function node_choice(n: node_t): choice_t;
var left, right: boolean;
begin
  if node[n].count = NODE_DEPTH then
    return 0;
  end;
  left := child_has_head(n, 0);
  right := child_has_head(n, 1);
  if left & right then
    if child_kind(n, 0) = CLUSTER & child_kind(n, 1) = CLUSTER then
      if child_key(n, 0) < child_key(n, 1) then
        return 1;
      else
        return 2;
      end;
    elsif child_kind(n, 0) = CLUSTER then
      return 1;
    elsif child_kind(n, 1) = CLUSTER then
      return 2;
    else
      return 3;
    end;
  elsif left then
    if child_kind(n, 0) = CLUSTER & side_empty(n, 1) then
      return 1;
    end;
  elsif right then
    if child_kind(n, 1) = CLUSTER & side_empty(n, 0) then
      return 2;
    end;
  end;
  return 0;
end;

procedure pop_node(s: side_t);
begin
  for i: 0..NODE_DEPTH-1 do
    if i < NODE_DEPTH-1 then
      node[s].entry[i] := node[s].entry[i + 1];
    end;
  end;
  undefine node[s].entry[NODE_DEPTH-1];
  node[s].count := node[s].count - 1;
end;

procedure pop_child(n: node_t; s: side_t);
var p: port_t;
begin
  if linked(n, s) then
    for i: 0..LINK_DEPTH-1 do
      if i < LINK_DEPTH-1 then
        link.entry[i] := link.entry[i + 1];
      end;
    end;
    undefine link.entry[LINK_DEPTH-1];
    link.count := link.count - 1;
  elsif n = ROOT then
    pop_node(s);
  else
    p := 2 * n + s;
    for i: 0..HEAD_DEPTH-1 do
      if i < HEAD_DEPTH-1 then
        head[p].entry[i] := head[p].entry[i + 1];
      end;
    end;
    undefine head[p].entry[HEAD_DEPTH-1];
    head[p].count := head[p].count - 1;
  end;
end;


-- read control

function credit(p: port_t): boolean;
begin
  return head[p].count + in_flight(p) < HEAD_DEPTH;
end;

function marker_due(p: port_t): boolean;
begin
  return region[p].frame_end_count > 0 & region[p].read = region[p].frame_end[0];
end;

function can_act(p: port_t): boolean;
begin
  return credit(p) & (marker_due(p) | region[p].read < region_limit(p));
end;

-- 0 for no action, else 1 + the granted side of the pair
function bank_grant(b: bank_t): 0..2;
var even, odd: boolean;
begin
  even := can_act(2 * b);
  odd := can_act(2 * b + 1);
  if even & odd then
    if last_grant[b] = 0 then
      return 2;
    else
      return 1;
    end;
  elsif even then
    return 1;
  elsif odd then
    return 2;
  end;
  return 0;
end;


-- checks at the root output

function tree_holds_nothing(): boolean;
begin
  return (forall p: port_t do
            region[p].read = region[p].written
            & region[p].frame_end_count = 0
            & head[p].count = 0
          end)
       & (forall b: bank_t do !flight[b].valid end)
       & (forall n: node_t do node[n].count = 0 end)
       & link.count = 0;
end;

procedure check_output(item: item_t);
var p: port_t;
begin
  if item.kind = MARKER then
    if item.frame != out_frame then
      error "frames out of order";
    end;
    for q: port_t do
      if emitted[q] < region[q].written then
        if accepted_frame[q][emitted[q]] = out_frame then
          error "frame ended before all its clusters left";
        end;
      end;
    end;
    taken[out_frame] := false;
    late[out_frame] := false;
    out_frame := out_frame + 1;
    undefine last_out_key;
    undefine out_latest;
  else
    p := item.port;
    if item.seq != emitted[p] then
      error "cluster lost, repeated or out of its port's order";
    end;
    if item.bin != accepted_bin[p][item.seq] then
      error "cluster data changed";
    end;
    if accepted_frame[p][item.seq] != out_frame then
      error "cluster left in another frame";
    end;
    if !isundefined(last_out_key) then
      if key(item) < last_out_key & !late[out_frame] then
        error "frame without late clusters left out of key order";
      end;
    end;
    last_out_key := key(item);
    if STRONG_ORDER then
      for k: key_t do
        if k > key(item) & !isundefined(out_latest[k]) then
          if out_latest[k] > accepted_cycle[p][item.seq] then
            error "strong order claim: passed by a larger key accepted later";
          end;
        end;
      end;
      if isundefined(out_latest[key(item)]) then
        out_latest[key(item)] := accepted_cycle[p][item.seq];
      elsif out_latest[key(item)] < accepted_cycle[p][item.seq] then
        out_latest[key(item)] := accepted_cycle[p][item.seq];
      end;
      undefine accepted_cycle[p][item.seq];
    end;
    if lone_active & lone_port = p & lone_seq = item.seq then
      lone_active := false;
      undefine lone_port;
      undefine lone_seq;
      undefine lone_age;
    end;
    emitted[p] := emitted[p] + 1;
    undefine accepted_bin[p][item.seq];
    undefine accepted_frame[p][item.seq];
  end;
end;


-- environment

function arrival_allowed(p: port_t; a: arrival_t; close: boolean): boolean;
begin
  if a = BINS then
    return true;
  end;
  if sent_last_cycle[p] | region[p].written - region[p].read = REGION_DEPTH then
    return false;
  end;
  -- Time bins never fall within a frame at one port until the tree has
  -- taken a cluster of the frame. Any later arrival is late, so its bin is
  -- left free.
  if !close & !taken[closes] & region[p].written > 0 then
    if !isundefined(accepted_frame[p][region[p].written - 1]) then
      if accepted_frame[p][region[p].written - 1] = closes then
        return a >= accepted_bin[p][region[p].written - 1];
      end;
    end;
  end;
  return true;
end;

function arrival_count(a0, a1, a2, a3: arrival_t): 0..PORTS;
var total: 0..PORTS;
begin
  total := 0;
  if a0 != BINS then total := total + 1; end;
  if a1 != BINS then total := total + 1; end;
  if a2 != BINS then total := total + 1; end;
  if a3 != BINS then total := total + 1; end;
  return total;
end;


-- one core cycle

procedure cycle(arrival: array[port_t] of arrival_t; close: boolean; ready: boolean);
var
  choice: array[node_t] of choice_t;
  pushed: array[node_t] of item_t;
  flag_next: array[node_t] of boolean;
  leaf_next: array[port_t] of boolean;
  send: boolean;
  sent_item: item_t;
  link_popped: boolean;
  link_flag: boolean;
  grant: array[bank_t] of 0..2;
  landing: array[bank_t] of flight_t;
  was_empty: boolean;
  new_count: 0..PORTS;
  p: port_t;
  item: item_t;
begin
  was_empty := tree_holds_nothing();
  new_count := 0;
  for q: port_t do
    if arrival[q] != BINS then
      new_count := new_count + 1;
    end;
  end;

  -- lone cluster timer
  if lone_active then
    if new_count > 0 | close | !ready then
      lone_active := false;
      undefine lone_port;
      undefine lone_seq;
      undefine lone_age;
    elsif lone_age = LATENCY + link_delay(lone_port) then
      error "lone cluster held back past the data-path latency";
    else
      lone_age := lone_age + 1;
    end;
  end;

  -- decisions from the registered state
  for n: node_t do
    choice[n] := node_choice(n);
    if choice[n] = 1 | choice[n] = 3 then
      pushed[n] := child_head(n, 0);
    elsif choice[n] = 2 then
      pushed[n] := child_head(n, 1);
    else
      undefine pushed[n];
    end;
    if choice[n] = 3 then
      if child_frame(n, 0) != child_frame(n, 1) then
        error "marker pair of two frames";
      end;
    end;
    flag_next[n] := !node_holds_cluster(n) & side_empty(n, 0) & side_empty(n, 1);
  end;
  for q: port_t do
    leaf_next[q] := leaf_flag(q);
  end;
  send := link_sends();
  if send then
    sent_item := node[LINK_SIDE].entry[0];
  else
    undefine sent_item;
  end;
  link_popped := LINK & (choice[ROOT] = LINK_SIDE + 1 | choice[ROOT] = 3);
  if LINK & LINK_FLAG_REGISTERED then
    link_flag := link_flag_next();
  else
    undefine link_flag;
  end;
  for b: bank_t do
    grant[b] := bank_grant(b);
    landing[b] := flight[b];
  end;

  -- root output
  if ready & node[ROOT].count > 0 then
    check_output(node[ROOT].entry[0]);
    for i: 0..NODE_DEPTH-1 do
      if i < NODE_DEPTH-1 then
        node[ROOT].entry[i] := node[ROOT].entry[i + 1];
      end;
    end;
    undefine node[ROOT].entry[NODE_DEPTH-1];
    node[ROOT].count := node[ROOT].count - 1;
  end;

  -- node and link pops, then pushes
  for n: node_t do
    if choice[n] = 1 then
      pop_child(n, 0);
    elsif choice[n] = 2 then
      pop_child(n, 1);
    elsif choice[n] = 3 then
      pop_child(n, 0);
      pop_child(n, 1);
    end;
  end;
  if send then
    pop_node(LINK_SIDE);
  end;
  for n: node_t do
    if choice[n] != 0 then
      if n != ROOT & pushed[n].kind = CLUSTER then
        taken[accepted_frame[pushed[n].port][pushed[n].seq]] := true;
      end;
      if pushed[n].kind = MARKER then
        undefine pushed[n].port;
      end;
      node[n].entry[node[n].count] := pushed[n];
      node[n].count := node[n].count + 1;
    end;
    if n != ROOT then
      node[n].flag := flag_next[n];
    end;
  end;

  -- The popped word enters the link at once, and the parent's pop comes
  -- back as a credit one cycle later.
  if LINK then
    if send then
      link.entry[link.count] := sent_item;
      link.count := link.count + 1;
    end;
    if send & !link.credit_return then
      link.credits := link.credits - 1;
    elsif link.credit_return & !send then
      link.credits := link.credits + 1;
    end;
    link.credit_return := link_popped;
    if LINK_FLAG_REGISTERED then
      link.flag := link_flag;
    end;
  end;
  if LEAF_FLAG_REGISTERED then
    leaf_register := leaf_next;
  end;

  -- read data lands in the head buffer
  for b: bank_t do
    if landing[b].valid then
      p := landing[b].port;
      head[p].entry[head[p].count] := landing[b].item;
      head[p].count := head[p].count + 1;
    end;
  end;

  -- read control issues one read or marker per bank
  for b: bank_t do
    if grant[b] = 0 then
      flight[b].valid := false;
      undefine flight[b].port;
      undefine flight[b].item;
    else
      p := 2 * b + grant[b] - 1;
      last_grant[b] := grant[b] - 1;
      flight[b].valid := true;
      flight[b].port := p;
      if marker_due(p) then
        item.kind := MARKER;
        item.port := p;
        undefine item.seq;
        undefine item.bin;
        item.frame := closes - region[p].frame_end_count;
        for i: 0..MAX_CLOSES-1 do
          if i < region[p].frame_end_count - 1 then
            region[p].frame_end[i] := region[p].frame_end[i + 1];
          end;
        end;
        region[p].frame_end_count := region[p].frame_end_count - 1;
        undefine region[p].frame_end[region[p].frame_end_count];
      else
        item.kind := CLUSTER;
        item.port := p;
        item.seq := region[p].read;
        item.bin := region[p].data[region[p].read];
        undefine item.frame;
        undefine region[p].data[region[p].read];
        region[p].read := region[p].read + 1;
      end;
      flight[b].item := item;
    end;
  end;

  -- frame close, seen by every port at this edge
  if close then
    for q: port_t do
      region[q].frame_end[region[q].frame_end_count] := region[q].written;
      region[q].frame_end_count := region[q].frame_end_count + 1;
    end;
    closes := closes + 1;
  end;

  -- region writes, which belong to the frame open after any close
  if new_count > 0 & STRONG_ORDER then
    arrival_cycle := arrival_cycle + 1;
  end;
  for q: port_t do
    if arrival[q] != BINS then
      region[q].data[region[q].written] := arrival[q];
      accepted_bin[q][region[q].written] := arrival[q];
      accepted_frame[q][region[q].written] := closes;
      if STRONG_ORDER then
        accepted_cycle[q][region[q].written] := arrival_cycle;
      end;
      if taken[closes] then
        late[closes] := true;
      end;
      if !STRONG_ORDER & was_empty & new_count = 1 & !close & ready & !lone_active then
        lone_active := true;
        lone_port := q;
        lone_seq := region[q].written;
        lone_age := 0;
      end;
      region[q].written := region[q].written + 1;
      arrivals := arrivals + 1;
      sent_last_cycle[q] := true;
    else
      sent_last_cycle[q] := false;
    end;
  end;

  -- The packer keeps taking words, so with no input the tree must drain.
  if !STRONG_ORDER & new_count = 0 & !close & ready & !tree_holds_nothing() then
    if drain_cycles = DRAIN_BOUND then
      error "tree did not drain with no input";
    end;
    drain_cycles := drain_cycles + 1;
  else
    drain_cycles := 0;
  end;
end;

ruleset a0: arrival_t; a1: arrival_t; a2: arrival_t; a3: arrival_t;
        close: boolean; ready: boolean do
  rule "core cycle"
    arrivals + arrival_count(a0, a1, a2, a3) <= MAX_CLUSTERS
    & arrival_allowed(0, a0, close) & arrival_allowed(1, a1, close)
    & arrival_allowed(2, a2, close) & arrival_allowed(3, a3, close)
    & (!close | closes < MAX_CLOSES)
    & (ready | SINK_STALLS & node[ROOT].count > 0)
  ==>
  var arrival: array[port_t] of arrival_t;
  begin
    arrival[0] := a0;
    arrival[1] := a1;
    arrival[2] := a2;
    arrival[3] := a3;
    cycle(arrival, close, ready);
  end;
end;


-- reset

startstate "core reset"
begin
  for p: port_t do
    region[p].written := 0;
    region[p].read := 0;
    undefine region[p].frame_end;
    region[p].frame_end_count := 0;
    undefine region[p].data;
    undefine head[p].entry;
    head[p].count := 0;
    sent_last_cycle[p] := false;
    if LEAF_FLAG_REGISTERED then
      leaf_register[p] := true;
    else
      undefine leaf_register[p];
    end;
    undefine accepted_bin[p];
    undefine accepted_frame[p];
    undefine accepted_cycle[p];
    emitted[p] := 0;
  end;
  for b: bank_t do
    flight[b].valid := false;
    undefine flight[b].port;
    undefine flight[b].item;
    last_grant[b] := 1;
  end;
  -- The tree is empty after reset, so every flag starts high. Nothing
  -- reads the root's own flag.
  for n: node_t do
    undefine node[n].entry;
    node[n].count := 0;
    node[n].flag := true;
  end;
  undefine node[ROOT].flag;
  undefine link.entry;
  link.count := 0;
  if LINK then
    link.credits := LINK_DEPTH;
    link.credit_return := false;
    if LINK_FLAG_REGISTERED then
      link.flag := true;
    else
      undefine link.flag;
    end;
  else
    link.credits := 0;
    undefine link.credit_return;
    undefine link.flag;
  end;
  closes := 0;
  arrivals := 0;
  out_frame := 0;
  undefine last_out_key;
  for f: frame_t do
    taken[f] := false;
    late[f] := false;
  end;
  lone_active := false;
  undefine lone_port;
  undefine lone_seq;
  undefine lone_age;
  drain_cycles := 0;
  if STRONG_ORDER then
    arrival_cycle := 0;
  else
    undefine arrival_cycle;
  end;
  undefine out_latest;
end;


-- properties

invariant "head buffer within its depth"
  forall p: port_t do head[p].count + in_flight(p) <= HEAD_DEPTH end;

invariant "region within its depth"
  forall p: port_t do region[p].written - region[p].read <= REGION_DEPTH end;

invariant "link credits match its free entries"
  !LINK | link.credits + link.count + (link.credit_return ? 1 : 0) = LINK_DEPTH;

invariant "an empty tree has sent every cluster"
  tree_holds_nothing() -> forall p: port_t do emitted[p] = region[p].written end;

cover "lone cluster timed to its last cycle"
  STRONG_ORDER | lone_active & lone_age = LATENCY - 1 + link_delay(lone_port);

cover "link out of credits"
  !LINK | link.credits = 0;
