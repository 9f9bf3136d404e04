-- Heartbeat frames through the merge tree, as messages between units

const
  PORTS: 4;
  REGION_DEPTH: 2;
  SKID_DEPTH: 2;
  HEAD_DEPTH: 1;
  NODE_DEPTH: 2;
  BOUNDARY_DEPTH: 4;
  RECORDS: 4;
  PAYLOAD: 2;
  MAX_CLUSTERS: 2;
  MAX_TRIGGERS: 5;

  -- Set true to record the bank's write address instead of the accepted
  -- count at a frame close. The run script expects a counterexample.
  BOUNDARY_AT_WRITE: false;

  NODES: 3;
  ROOT: 2;

type
  port_t: 0..PORTS-1;
  node_t: 0..NODES-1;
  side_t: 0..1;
  seq_t: 0..MAX_CLUSTERS-1;
  pointer_t: 0..MAX_CLUSTERS;
  frame_t: 0..MAX_TRIGGERS;
  trigger_count_t: 0..MAX_TRIGGERS;
  kind_t: enum { CLUSTER, MARKER };

  item_t: record
    kind: kind_t;
    port: port_t;
    seq: seq_t;
    frame: frame_t;
  end;

  boundary_t: record
    at: pointer_t;
    frame: frame_t;
  end;

  port_state_t: record
    -- ingress
    accepted: pointer_t;
    written: pointer_t;
    boundary: array[0..BOUNDARY_DEPTH-1] of boundary_t;
    boundary_count: 0..BOUNDARY_DEPTH;

    -- read control
    read: pointer_t;
    frame_end: array[0..BOUNDARY_DEPTH-1] of boundary_t;
    frame_end_count: 0..BOUNDARY_DEPTH;

    head: array[0..HEAD_DEPTH-1] of item_t;
    head_count: 0..HEAD_DEPTH;
  end;

  node_state_t: record
    entry: array[0..NODE_DEPTH-1] of item_t;
    count: 0..NODE_DEPTH;
  end;

  frame_record_t: record
    frame: frame_t;
    closed: boolean;
    merged: boolean;
    remaining: pointer_t;
  end;

var
  port: array[port_t] of port_state_t;
  node: array[node_t] of node_state_t;

  frame_record: array[0..RECORDS-1] of frame_record_t;
  record_count: 0..RECORDS;

  in_page: boolean;
  stop_page: boolean;
  payload_used: 0..PAYLOAD;

  clusters_accepted: pointer_t;
  triggers: trigger_count_t;

  -- checking state
  accepted_frame: array[port_t] of array[seq_t] of frame_t;
  emitted: array[port_t] of pointer_t;
  node_frame: array[node_t] of frame_t;


-- tree inputs

function child_has_head(n: node_t; s: side_t): boolean;
begin
  if n = ROOT then
    return node[s].count > 0;
  else
    return port[2 * n + s].head_count > 0;
  end;
end;

function child_head(n: node_t; s: side_t): item_t;
begin
  if n = ROOT then
    return node[s].entry[0];
  else
    return port[2 * n + s].head[0];
  end;
end;

function child_kind(n: node_t; s: side_t): kind_t;
begin
  if n = ROOT then
    return node[s].entry[0].kind;
  else
    return port[2 * n + s].head[0].kind;
  end;
end;

function child_frame(n: node_t; s: side_t): frame_t;
begin
  if n = ROOT then
    return node[s].entry[0].frame;
  else
    return port[2 * n + s].head[0].frame;
  end;
end;

procedure pop_child(n: node_t; s: side_t);
var p: port_t;
begin
  if n = ROOT then
    for i: 0..NODE_DEPTH-1 do
      if i < NODE_DEPTH-1 then
        node[s].entry[i] := node[s].entry[i + 1];
      end;
    end;
    undefine node[s].entry[NODE_DEPTH-1];
    node[s].count := node[s].count - 1;
  else
    p := 2 * n + s;
    for i: 0..HEAD_DEPTH-1 do
      if i < HEAD_DEPTH-1 then
        port[p].head[i] := port[p].head[i + 1];
      end;
    end;
    undefine port[p].head[HEAD_DEPTH-1];
    port[p].head_count := port[p].head_count - 1;
  end;
end;

procedure push_node(n: node_t; item: item_t);
begin
  node[n].entry[node[n].count] := item;
  node[n].count := node[n].count + 1;
end;

procedure push_head(p: port_t; item: item_t);
begin
  port[p].head[port[p].head_count] := item;
  port[p].head_count := port[p].head_count + 1;
end;

function open_frame(): frame_t;
begin
  return frame_record[record_count - 1].frame;
end;

function frame_end_due(p: port_t): boolean;
begin
  return port[p].boundary_count > 0 & port[p].boundary[0].at = port[p].written;
end;

-- Frame-end strobes go to the read control as soon as every word before
-- their boundary is written, ahead of the next write strobe.
procedure send_frame_ends(p: port_t);
begin
  for k: 0..BOUNDARY_DEPTH-1 do
    if frame_end_due(p) then
      if port[p].frame_end_count = BOUNDARY_DEPTH then
        error "frame-end queue overflow";
      end;
      port[p].frame_end[port[p].frame_end_count] := port[p].boundary[0];
      port[p].frame_end_count := port[p].frame_end_count + 1;
      for i: 0..BOUNDARY_DEPTH-1 do
        if i < BOUNDARY_DEPTH-1 then
          port[p].boundary[i] := port[p].boundary[i + 1];
        end;
      end;
      undefine port[p].boundary[BOUNDARY_DEPTH-1];
      port[p].boundary_count := port[p].boundary_count - 1;
    end;
  end;
end;


-- ingress

procedure accept_cluster(p: port_t);
var r: 0..RECORDS-1;
begin
  r := record_count - 1;
  accepted_frame[p][port[p].accepted] := frame_record[r].frame;
  port[p].accepted := port[p].accepted + 1;
  frame_record[r].remaining := frame_record[r].remaining + 1;
  clusters_accepted := clusters_accepted + 1;
end;

function can_accept(p: port_t): boolean;
begin
  return clusters_accepted < MAX_CLUSTERS
       & port[p].accepted - port[p].read < REGION_DEPTH
       & port[p].accepted - port[p].written < SKID_DEPTH;
end;

-- All ports see a close at the same step. A trigger that finds every
-- frame record held pushes no boundary, so no marker can appear for it.
procedure close_frame();
var closing: frame_t;
begin
  triggers := triggers + 1;
  if record_count = RECORDS then
    frame_record[RECORDS-1].merged := true;
  else
    closing := open_frame();
    frame_record[record_count - 1].closed := true;
    frame_record[record_count].frame := closing + 1;
    frame_record[record_count].closed := false;
    frame_record[record_count].merged := false;
    frame_record[record_count].remaining := 0;
    record_count := record_count + 1;
    for p: port_t do
      if port[p].boundary_count = BOUNDARY_DEPTH then
        error "boundary queue overflow";
      end;
      if BOUNDARY_AT_WRITE then
        port[p].boundary[port[p].boundary_count].at := port[p].written;
      else
        port[p].boundary[port[p].boundary_count].at := port[p].accepted;
      end;
      port[p].boundary[port[p].boundary_count].frame := closing;
      port[p].boundary_count := port[p].boundary_count + 1;
      send_frame_ends(p);
    end;
  end;
end;

ruleset p: port_t do
  rule "accept cluster"
    can_accept(p)
  ==>
  begin
    accept_cluster(p);
  end;

  -- The read control registers each strobe in order, so its write count
  -- is the ingress write count here.
  rule "SRAM write and write strobe"
    port[p].written < port[p].accepted
  ==>
  begin
    port[p].written := port[p].written + 1;
    send_frame_ends(p);
  end;
end;

rule "trigger"
  triggers < MAX_TRIGGERS
==>
begin
  close_frame();
end;

-- A cluster sampled at the close edge belongs to the new frame.
ruleset p: port_t do
  rule "trigger with a cluster at the same edge"
    triggers < MAX_TRIGGERS & can_accept(p)
  ==>
  begin
    close_frame();
    accept_cluster(p);
  end;
end;


-- read control

ruleset p: port_t do
  rule "read cluster"
    port[p].head_count < HEAD_DEPTH
    & port[p].read < port[p].written
    & (port[p].frame_end_count = 0 | port[p].read < port[p].frame_end[0].at)
  ==>
  var item: item_t;
  begin
    item.kind := CLUSTER;
    item.port := p;
    item.seq := port[p].read;
    item.frame := accepted_frame[p][port[p].read];
    push_head(p, item);
    port[p].read := port[p].read + 1;
  end;

  rule "frame-end marker"
    port[p].head_count < HEAD_DEPTH
    & port[p].frame_end_count > 0
    & port[p].read = port[p].frame_end[0].at
  ==>
  var item: item_t;
  begin
    item.kind := MARKER;
    undefine item.port;
    undefine item.seq;
    item.frame := port[p].frame_end[0].frame;
    push_head(p, item);
    for i: 0..BOUNDARY_DEPTH-1 do
      if i < BOUNDARY_DEPTH-1 then
        port[p].frame_end[i] := port[p].frame_end[i + 1];
      end;
    end;
    undefine port[p].frame_end[BOUNDARY_DEPTH-1];
    port[p].frame_end_count := port[p].frame_end_count - 1;
  end;
end;


-- merge nodes

-- Clusters may pass in any order here. The time order is checked in the
-- pipeline model, and this model only needs the frame boundaries.
ruleset n: node_t; s: side_t do
  rule "node forwards cluster"
    node[n].count < NODE_DEPTH
    & child_has_head(n, s)
    & child_kind(n, s) = CLUSTER
  ==>
  begin
    push_node(n, child_head(n, s));
    pop_child(n, s);
  end;
end;

ruleset n: node_t do
  rule "node forwards marker pair"
    node[n].count < NODE_DEPTH
    & child_has_head(n, 0) & child_kind(n, 0) = MARKER
    & child_has_head(n, 1) & child_kind(n, 1) = MARKER
  ==>
  var item: item_t;
  begin
    if child_frame(n, 0) != child_frame(n, 1) then
      error "marker pair of two frames";
    end;
    item := child_head(n, 0);
    pop_child(n, 0);
    pop_child(n, 1);
    push_node(n, item);
    node_frame[n] := node_frame[n] + 1;
  end;
end;


-- page packer and frame records

function root_offers(kind: kind_t): boolean;
begin
  return node[ROOT].count > 0 & node[ROOT].entry[0].kind = kind;
end;

procedure pop_root();
begin
  for i: 0..NODE_DEPTH-1 do
    if i < NODE_DEPTH-1 then
      node[ROOT].entry[i] := node[ROOT].entry[i + 1];
    end;
  end;
  undefine node[ROOT].entry[NODE_DEPTH-1];
  node[ROOT].count := node[ROOT].count - 1;
end;

procedure check_paged_cluster(item: item_t);
begin
  if item.frame != frame_record[0].frame then
    error "cluster of a frame the packer is not paging";
  end;
  if accepted_frame[item.port][item.seq] != item.frame then
    error "cluster left in another frame than it was accepted in";
  end;
  if item.seq != emitted[item.port] then
    error "cluster lost, repeated or reordered within its port";
  end;
end;

procedure check_frame_end(item: item_t);
begin
  if item.frame != frame_record[0].frame | !frame_record[0].closed then
    error "marker with no closed frame record";
  end;
  if frame_record[0].remaining != 0 then
    error "frame ended with clusters still to send";
  end;
end;

-- The stop page's trailer has left. Its marker is popped and the record
-- released together.
procedure end_stop_page();
var f: frame_t;
begin
  f := frame_record[0].frame;
  for p: port_t do
    if emitted[p] < port[p].accepted then
      if accepted_frame[p][emitted[p]] = f then
        error "frame released with a cluster not sent";
      end;
    end;
  end;
  pop_root();
  for i: 0..RECORDS-1 do
    if i < RECORDS-1 then
      frame_record[i] := frame_record[i + 1];
    end;
  end;
  undefine frame_record[RECORDS-1];
  record_count := record_count - 1;
end;

rule "page starts on a cluster"
  !in_page & root_offers(CLUSTER)
==>
begin
  check_paged_cluster(node[ROOT].entry[0]);
  in_page := true;
  stop_page := frame_record[0].closed & frame_record[0].remaining <= PAYLOAD;
  payload_used := 0;
end;

-- Covers an empty frame and the stop page that follows a padded page.
rule "empty stop page"
  !in_page & root_offers(MARKER)
==>
begin
  check_frame_end(node[ROOT].entry[0]);
  end_stop_page();
end;

rule "payload word"
  in_page & root_offers(CLUSTER)
==>
var item: item_t;
begin
  item := node[ROOT].entry[0];
  check_paged_cluster(item);
  if payload_used = PAYLOAD then
    error "stop page has more clusters than its frame record";
  end;
  pop_root();
  emitted[item.port] := emitted[item.port] + 1;
  undefine accepted_frame[item.port][item.seq];
  frame_record[0].remaining := frame_record[0].remaining - 1;
  payload_used := payload_used + 1;
  if !stop_page & payload_used = PAYLOAD then
    in_page := false;
    undefine stop_page;
    undefine payload_used;
  end;
end;

-- Padding and trailer. A page without the stop bit leaves the marker at
-- the root, so an empty stop page follows it.
rule "payload ends on a frame end"
  in_page & root_offers(MARKER)
==>
begin
  check_frame_end(node[ROOT].entry[0]);
  if stop_page then
    end_stop_page();
  end;
  in_page := false;
  undefine stop_page;
  undefine payload_used;
end;


-- reset

startstate "core reset"
begin
  for p: port_t do
    port[p].accepted := 0;
    port[p].written := 0;
    undefine port[p].boundary;
    port[p].boundary_count := 0;
    port[p].read := 0;
    undefine port[p].frame_end;
    port[p].frame_end_count := 0;
    undefine port[p].head;
    port[p].head_count := 0;
    undefine accepted_frame[p];
    emitted[p] := 0;
  end;
  for n: node_t do
    undefine node[n].entry;
    node[n].count := 0;
    node_frame[n] := 0;
  end;
  undefine frame_record;
  frame_record[0].frame := 0;
  frame_record[0].closed := false;
  frame_record[0].merged := false;
  frame_record[0].remaining := 0;
  record_count := 1;
  in_page := false;
  undefine stop_page;
  undefine payload_used;
  clusters_accepted := 0;
  triggers := 0;
end;


-- properties

-- Markers at a node input are those of the frame the node is merging, so
-- a second marker of one frame at one input shows up here.
invariant "marker at a node input belongs to the node's frame"
  forall n: node_t do forall s: side_t do
    child_has_head(n, s) & child_kind(n, s) = MARKER
      -> child_frame(n, s) = node_frame[n]
  end end;

invariant "cluster at a node input belongs to the node's frame"
  forall n: node_t do forall s: side_t do
    child_has_head(n, s) & child_kind(n, s) = CLUSTER
      -> child_frame(n, s) = node_frame[n]
  end end;

invariant "region occupancy within its depth"
  forall p: port_t do port[p].accepted - port[p].read <= REGION_DEPTH end;

-- With four frame records a port never has more than three frame ends
-- waiting, so the fourth entry of either queue is margin.
invariant "boundary queue never needs its fourth entry"
  forall p: port_t do port[p].boundary_count < BOUNDARY_DEPTH end;

invariant "frame-end queue never needs its fourth entry"
  forall p: port_t do port[p].frame_end_count < BOUNDARY_DEPTH end;

liveness "every closed frame's stop page ends"
  record_count = 1;

liveness "every cluster leaves"
  forall p: port_t do emitted[p] = port[p].accepted end;

cover "a trigger is merged"
  exists r: 0..RECORDS-1 do r < record_count & frame_record[r].merged end;

cover "three closed frames held"
  record_count = RECORDS;

cover "three frame ends wait at one read control"
  exists p: port_t do port[p].frame_end_count = 3 end;

cover "a page without the stop bit meets its frame end"
  in_page & !stop_page & root_offers(MARKER);

cover "a full page without the stop bit"
  in_page & !stop_page & payload_used = PAYLOAD - 1 & root_offers(CLUSTER);

cover "a full stop page waits for its frame end"
  in_page & stop_page & payload_used = PAYLOAD;
