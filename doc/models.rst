==============================
Frame-order protocol models
==============================

The order of heartbeat frames through the merge tree is the block's main
protocol. A frame close reaches every ingress at one edge, each port turns
it into a marker behind its last cluster of the frame, the merge nodes pass
a marker only as a pair, and the packer ends the frame's pages when the
marker reaches it. We check this with two Murphi models, which Rumur turns
into C verifiers. The message model follows frames from the trigger to the
stop page as messages between units. The pipeline model runs the read
control, head buffers and merge tree cycle by cycle and checks the order
rules of the Fieldfare-HPF Interface Specification, section Order within a
frame.

Both models are sized at the smallest tree where requests meet: four ports
in two pairs under a two-level tree (two level-1 nodes and a root), so the
two ports of a bank compete for its read port, both level-1 nodes compete
at the root, and markers of several frames are in flight at once. In the
pipeline model, level-1 node 1 reaches the root through a merge link, as
level-1 node 5 reaches level-2 node 2 in the block, so the root has one
input with a link and one without.

Running the models
==================

``make model`` runs ``model/murphi/run_models.sh build/model``. The script
needs the ``rumur`` command (Debian package ``rumur``) and a C compiler,
and stops with an error if either is missing. For each run it copies the
model into the build folder, sets its switches, translates it with
``rumur --threads 2 --deadlock-detection off``, compiles the verifier with
``cc -O2 -mcx16 ... -lpthread`` and runs it under a 300 s limit. A run that
reaches the limit fails. A run marked with an expected error passes only
when the verifier reports exactly that error, so a switch that stops
working shows up as a failure. Each verifier's output, with any trace, is
in ``build/model/NAME.log``.

Built-in deadlock detection is off in both models because their finite
budgets of clusters and triggers end every run in a state with nothing left
to do. Progress is checked by the properties below instead.

The figures below are from one run of the script (``make model``) on the
project machine with two threads, on the RTL with the combinational link
flag. Run times vary by about a factor of two with the machine's load.
With two threads the verifier does not search strictly breadth first, so
the state count at which a counterexample is found, and the trace itself,
can differ from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Expected
     - States
     - Time
   * - ``hpf_frames``
     - message model
     - no error
     - 2,676,872
     - 155 s
   * - ``hpf_frames_boundary_at_write``
     - boundary taken from the bank's write address
     - cluster in the wrong frame
     - 1,376
     - 0 s
   * - ``hpf_merge_pipeline``
     - pipeline model with the link, ``HEAD_DEPTH`` 2
     - no error
     - 1,792,335
     - 214 s
   * - ``hpf_merge_pipeline_no_link``
     - pipeline model without the link, drain bound 11
     - no error
     - 1,112,409
     - 128 s
   * - ``hpf_merge_pipeline_head1``
     - ``HEAD_DEPTH`` 1, drain bound 17
     - no error
     - 2,032,373
     - 230 s
   * - ``hpf_merge_pipeline_strong_order``
     - the older order claim as a property
     - counterexample
     - 2,039,769
     - 211 s
   * - ``hpf_merge_pipeline_leaf_register``
     - a register between read control and level 1
     - exact-order failure
     - 8,084
     - 0 s
   * - ``hpf_merge_pipeline_no_flight_term``
     - leaf flag without its read-in-flight term
     - exact-order failure
     - 6,327
     - 1 s
   * - ``hpf_merge_pipeline_link_flag``
     - link flag without the child's head and flag
     - exact-order failure
     - 6,312
     - 1 s
   * - ``hpf_merge_pipeline_link_flag_registered``
     - link flag registered, as a node's is
     - exact-order failure
     - 90,946
     - 7 s
   * - ``hpf_merge_pipeline_short_latency``
     - latency bound of 4 cycles instead of 5
     - latency failure
     - 42,598
     - 3 s
   * - ``hpf_merge_pipeline_short_drain``
     - drain bound of 11 cycles instead of 12
     - drain failure
     - 1,248,362
     - 119 s

The strong-order run once took 146 s, so its time depends strongly on the
thread schedule. The last six runs break one stated rule each. They show
that the checks of the pipeline model can fail, and that its latency and
drain bounds are exact at this size.

Message model
=============

``model/murphi/hpf_frames.m`` interleaves one action of one unit per step.
Its units and messages are the following.

* Ingress. A port accepts a cluster while its region occupancy (accepted
  less read back) is below the region depth and its skid has room. The
  cluster belongs to the open frame, whose record counts it.
* Trigger. All four ports see the close in one step. If four frame records
  are held, the trigger is merged into the open frame and no port records
  a boundary. Otherwise the open record is closed, a new one is opened and
  each port pushes its accepted count into its boundary queue. A separate
  rule closes a frame and accepts a cluster in the same step, and that
  cluster belongs to the new frame.
* SRAM write and strobes. A write moves one word from the skid to the
  region and is a write strobe to the read control. When every word before
  a boundary is written, the ingress sends the frame-end strobe, ahead of
  any later write strobe, and the read control queues the frame end at its
  write count.
* Read control. It reads the next cluster into the head buffer while its
  read pointer is below both its write count and its next frame end. When
  the read pointer reaches the frame end, it pushes a marker instead.
* Merge nodes. A node forwards a cluster from either input whenever its
  buffer has room, in any order, because time order belongs to the
  pipeline model. It forwards a marker only when both inputs show the
  marker of the same frame, and then one marker goes up.
* Packer and frame records. A page starts on a cluster of the oldest
  record's frame, or on its marker. The stop bit is set when the record is
  closed and its unsent clusters fit in one payload. A page without the
  stop bit ends when its payload is full, or pads when it meets the marker
  and leaves the marker at the root. A stop page takes its clusters, waits
  for the marker, and then pops it and releases the record in the step of
  its trailer. An empty frame is one stop page.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - ports, pairs, tree levels
     - 4, 2, 2
   * - region depth, skid depth, head depth, node buffer
     - 2, 2, 1, 2
   * - boundary queue and read-control frame-end queue
     - 4 entries each
   * - frame records
     - 4
   * - payload per page
     - 2 clusters
   * - budget per run
     - 2 clusters, 5 triggers

A state or message that its receiver does not expect is an error. These
are checked:

* a marker at the packer for a frame that has no closed record, or whose
  record still counts unsent clusters
* a cluster at the packer of a frame that it is not paging
* a stop page given more clusters than its record counted
* a marker at a node input whose frame is not the frame the node is
  merging, which is how a second marker of one frame at one input appears
* a marker pair of two frames
* an overflow of a boundary queue or frame-end queue

.. list-table::
   :header-rows: 1

   * - Property
     - Check
     - Result
   * - ownership
     - at the packer each cluster is the next one of its port and of the
       frame it was accepted in, and a record is released only when no
       cluster of its frame is left at any port
     - holds
   * - frames in order, never interleaved
     - clusters and markers at every node input belong to the node's
       current frame, and markers reach the packer in frame order
     - holds
   * - no deadlock
     - liveness: from every state a state can be reached in which no
       closed record is held, and one in which every accepted cluster has
       left
     - holds
   * - boundary queue
     - neither the ingress boundary queue nor the frame-end queue ever
       holds four entries
     - holds, so with four records the fourth entry is margin
   * - coverage
     - a merged trigger, four records held, three frame ends waiting at one
       read control, a padded page meeting its marker, a full page without
       the stop bit, a full stop page waiting for its marker
     - each reached

The liveness check asks only that a draining path exists from every state,
which is what "given that the packer keeps running" means in a model
without time. The bounded drain check of the pipeline model is the
stronger form.

The message model leaves out time order, cycle timing, drops (a full region
only blocks acceptance), port enables, configuration, resets, the downlink
and its clock crossing (a trigger acts in one step at all ports), page
contents and the CRC. The strobe register between ingress and read control
is left out too. A frame-end strobe reaches the read control in the step of
the write that makes it due, which keeps the order of strobes but not
their one-cycle delay. The record is counted final in the step of its
close, while the RTL counts a frame as closed for the stop-bit decision
only from the fourth edge after its close. A version with a strobe channel
of one or two entries per port did not finish within 300 s, even with four
triggers. An earlier version of this model, with the same state count at
two clusters, did not finish within 300 s at three clusters and five
triggers, so the budget stays at two clusters.

Pipeline model
==============

``model/murphi/hpf_merge_pipeline.m`` has one rule, a core cycle, whose
parameters are that cycle's inputs: for each port either nothing or a
cluster with a time bin, whether a frame closes, and whether the packer
takes the root's word. Everything a cycle decides is computed from the
registers at its start and written at its end.

1. The packer takes the head of the root buffer when it is ready.
2. Each node decides from its inputs' heads and flags and pushes only when
   its own registered count is below two. A node's pop of its child is
   never seen as room in the same cycle.

   .. list-table::
      :header-rows: 1

      * - Heads
        - Action
      * - two clusters
        - forward the smaller key {time bin, port}
      * - a marker and a cluster
        - forward the cluster
      * - two markers
        - forward one marker and pop both
      * - a cluster and no head
        - forward the cluster only when the empty side's flag is high
      * - a marker and no head, or no heads
        - wait

3. The leaf flag is combinational: the port has no unread cluster before
   its next frame end (or before its write count when none is queued), no
   cluster read in flight and no cluster in its head buffer. A node
   registers ``flag_out`` = (its buffer holds no cluster) and
   side_empty(left) and side_empty(right), where side_empty(x) is
   x's flag when x has no head, and otherwise whether x's head is a
   marker. Flags are high after reset, when the tree is empty.
4. Each bank's read control takes one action a cycle, a read or a marker,
   for one of its two ports. A port can act when it has credit (head
   entries plus its action in flight below ``HEAD_DEPTH``, both
   registered) and a marker is due or a cluster is readable. When both can
   act, the port that did not act last is chosen. The action lands in the
   head buffer one cycle later, markers included, so a marker never passes
   a read.
5. A frame close queues each port's write count as its next frame end.
6. Each cluster that arrives is written to its region and seen by the read
   control from the next cycle. A cluster that arrives with a close
   belongs to the new frame.
7. The link between level-1 node 1 and the root pops the node's head
   whenever it holds a credit, and the word is in one of its three entries
   at the end of the cycle. The root reads the link's oldest entry as it
   would a node's head. A pop by the root returns a credit one cycle later,
   so it can be used in the cycle after that. The link's flag is
   combinational: no cluster in its entries, and node 1's head a marker,
   or no head and node 1's flag high. Its credits start at three.

A cluster's arrival in the model is its write event registered at the
read control, edge 2 of the latency table in the plan for a cluster sampled
at edge 0, or edge 4 after a pair conflict. A lone cluster then reads at
the next cycle, reaches its head buffer one cycle later, and climbs one
level a cycle, so it leaves the root buffer 5 cycles after its arrival, or
6 through the link. In the full tree the same path ends at the packer at
edge 9, or 10 through a link.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - ports, banks, merge nodes
     - 4, 2, 3
   * - head depth
     - 2, and 1 in a second run
   * - region depth, node buffer, link entries
     - 2, 2, 3
   * - time bins
     - 0 and 1
   * - budget per run
     - 3 clusters, 2 frame closes
   * - port rate
     - at most one cluster every two cycles
   * - packer
     - may stall in any cycle in which the root buffer holds a word

A port's time bins never fall within a frame until the tree has taken a
cluster of that frame. After that, any arrival is late, so its bin is left
free. This keeps the second condition of the exact-order rule true
wherever the first one holds, and it leaves late clusters unrestricted.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
     - Result
   * - (a) ownership and data
     - each cluster at the root output is the next one of its port and
       carries the time bin it arrived with, and an empty tree has sent
       every cluster
     - holds
   * - (b) frames in order, never interleaved
     - each cluster leaves in the frame it arrived in, markers leave in
       frame order, and a frame's marker leaves only after all its
       clusters
     - holds
   * - (c) per-port order
     - as (a)
     - holds
   * - (d) no deadlock
     - with no arrival, no close and the packer taking a word every cycle,
       the tree holds nothing after at most 12 cycles (17 with
       ``HEAD_DEPTH`` 1, 11 without the link)
     - holds, and 12 is exact
   * - (e) exact key order
     - within a frame whose clusters all arrived before the cycle in
       which a level-1 node first took one of them, every cluster's key is
       at least the key of the one before it
     - holds with the link and without it. With the link's flag
       registered it fails (see Flag through the link)
   * - (f) lone cluster
     - a cluster that arrives alone in a tree holding no cluster, marker
       or queued frame end leaves 5 cycles later, 6 through the link, when
       no other arrival, close or stall comes meanwhile
     - holds, and the bound is exact
   * - (g) older claim
     - a cluster is never passed by a larger key that arrived after it
     - false, see below
   * - (h) link credits
     - the link's credits, its full entries and a credit on its way back
       add up to three, and the link runs out of credits in some state
     - holds, and reached

The drain bound also covers markers, so it shows that every closed frame
ends while the packer keeps taking words.

The pipeline model leaves out the ingress, the skid and the bank's write
arbitration (a cluster appears at its write event), the page packer except
for its stalls, the frame records and merged triggers, drops, resets and
configuration. It has two tree levels, so only one flag register lies
between a leaf and the root, with or without the link. The link's
entries are a shifted queue rather than the RTL's rotating selects, and
the block's second link, between two nodes above level 1, is not
modelled. At this size the node flag's own-buffer term
never decides anything: with the term removed every check still passes,
because a level-1 buffer is always seen as a head by the root. Whether the
term matters at levels 2 and 3 is not covered. Time bins span only two
values, head depth only 1 and 2 (the plan's value is 8), and a frame end
is queued at the read control in the cycle of the close, which is the
earliest case of the frame-end strobe.

Counterexamples
===============

Cycle numbers below are model cycles, counted from reset. "Port p writes
bin b" means that the write event of a cluster with time bin b is
registered at port p's read control in that cycle. Each case is written
for the testbench, which must reproduce it through ``cl_data`` and the
downlink in the full block.

Boundary from the write address
-------------------------------

With ``BOUNDARY_AT_WRITE`` the close records how many words a port has
written rather than accepted. Port 2 accepts cluster A in frame 0, and A
waits in the skid. The trigger closes frame 0 before A is written, so port
2's frame end is queued at 0. The read control pushes port 2's marker of
frame 0 before A, and A reaches level-1 node 1 behind that marker, in frame
1. The boundary must therefore be the accepted count, as the plan states.

Testbench case: ports 2 and 3 (one pair) both send a word at the same
edge, so one waits for the bank's write port, and a trigger takes effect one
or two edges later. Sweep the trigger's time over several edges around the
words. Every word must leave in the frame open at its own sampling edge,
and one close edge must split the words of all 16 ports.

Older order claim
-----------------

A stronger rule was once proposed: the order is exactly sorted for every
cluster accepted before the ones that passed it. It is false. The run above gave
this trace, with the packer stalled in cycles 7 to 11 and 13.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Inputs
     - What happens
   * - 1
     - close
     - frame 0 ends empty
   * - 2
     - close, port 3 writes bin 1 (X)
     - frame 1 ends empty, and X belongs to frame 2
   * - 3 to 6
     - none
     - the markers of frames 0 and 1 climb, the root buffer gets the
       marker of frame 0, and X is read
   * - 7
     - packer stalls
     - X is in its head buffer
   * - 8
     - packer stalls, port 2 writes bin 0 (L)
     - the root takes the marker of frame 1 and is full, and node 1 takes
       X, because port 2 showed no cluster when the cycle began
   * - 9
     - packer stalls, port 0 writes bin 1 (Y)
     - L is read
   * - 10 to 11
     - packer stalls
     - L joins node 1's buffer behind X, and Y reaches its head buffer
   * - 12
     - packer takes a word
     - the marker of frame 0 leaves, and node 0 takes Y
   * - 13
     - packer stalls
     - the root takes Y, key (1,0), ahead of X, key (1,3)
   * - 14 to 17
     - packer takes a word
     - the marker of frame 1 leaves, then Y, X and L

L arrived before Y and has the smaller key, (0,2) against (1,0), yet Y
left first. Earlier runs gave the mirror image, with X on port 1, L on port
0 and Y on port 2. The exact-order rule of the specification is not broken,
because L arrived in the cycle in which the tree took X, so frame 2 has a
late cluster.

In the full tree, X must wait below the node where Y joins. The two stop
page markers wait in the packer's own two-entry input buffer, not in the
root, so the recipe of two empty frames and then X, L and Y leaves as X, L,
Y at full size. With two more clusters of bin 0 on port 0 ahead of X, X
waits one level below the root and the frame leaves as Y, X, L, as the
model predicts. The testbench's ``order`` run holds this case, accepts the
order, since it is free there, and checks only frames, ownership and each
port's order.

Register before level 1
-----------------------

With ``LEAF_FLAG_REGISTERED`` the leaf flag reaches level 1 through one
register. In cycle 1 port 0 writes bin 0 (A, frame 0). In cycle 2 the frame
closes and port 1 writes bin 1 (B, frame 1). In cycle 6 port 0 writes bin 0
(C, frame 1). In cycle 7 node 0 has passed the marker pair of frame 0 and
sees B at port 1, while port 0's registered flag still says empty, so it
takes B. C arrived before that take, so frame 1 must leave as C, B, but it
leaves as B, C. This is why the plan allows no register between a read
control and level 1.

Testbench case: a frame with one cluster on port 0, then a close with a
cluster of bin 1 on port 1 at the close edge, then a cluster of bin 0 on
port 0 a few edges later. Sweep the offset of the last cluster. At every
offset for which the exact-order rule applies, the bin 0 cluster must
leave first.

Read in flight
--------------

With the read-in-flight term removed from the leaf flag, in cycle 1 port 0
and port 3 both write bin 0 (A and D) and in cycle 3 port 2 writes bin 0
(C), all in frame 0. Node 0 takes A in cycle 4, after C arrived. In cycle 5
C's read is in flight, port 2's flag is high and node 1 forwards D, so the
frame leaves as A, D, C instead of A, C, D.

Testbench case: on one pair, port 3 sends a cluster two edges before port
2 does, with equal time bins and a cluster on port 0 to start the frame.
Port 2's cluster must leave before port 3's.

Lone cluster latency
--------------------

With a bound of 4 cycles, a cluster that port 0 writes alone into an empty
tree in cycle 11 is read in cycle 12, is in its head buffer after cycle 13,
in node 0's buffer after cycle 14, in the root buffer after cycle 15 and
leaves in cycle 16, which is 5 cycles. The testbench's latency run covers
this path at full size.

Flag through the link
---------------------

The link first registered its flag, as a node does, and with that the
exact-order check failed. A run with one thread, which searches breadth
first, gave this trace after 647,223 states. In cycle 1 port 0 writes bin
1 (A). In cycle 3 port 0 writes bin 1 (B) and port 2 writes bin 0 (C), all
in frame 0. Node 0 takes A in cycle 4, after C arrived, so frame 0 has no
late cluster and must leave as C, A, B. C's read in flight takes node 1's
flag low at the end of cycle 4, but the registered link flag followed only
at the end of cycle 5. In cycle 5 the root saw no head at the link and its
flag still high, so it took A. C passed node 1 and the link in cycles 6
and 7 and left after A. Without the link the root reads node 1's flag
directly and waits for C.

The register delayed the flag of the link's subtree by one cycle while the
sibling subtree's data gained none. In the block the same race would have
been a cluster of banks 5 to 7 whose write event is registered one edge
before a level-1 node of banks 0 to 4 registers the frame's first cluster.
The link's flag is therefore combinational, from its entries and the
child's head and flag registers, so the flag's path gains no register.
With it every check passes, and the run with the registered flag
(``hpf_merge_pipeline_link_flag_registered``) stays in the script as a
case that must fail.

Drain
-----

With the link and a bound of 11 cycles, frame 0 closes empty in cycle 1,
and frame 1 closes in cycle 2, where port 0 writes bin 0 and ports 2 and 3
write bin 1 into frame 2. The packer takes a word every cycle, and the tree
is empty 12 cycles after the last input. Without the link, a bound of 10
cycles failed on a similar case after 11 cycles, and that trace also
showed a stale low flag. When node 0's buffer empties, its flag stays low for one more
cycle, so node 1's cluster waits one cycle at the root. Order is not
affected, but a cluster that follows another subtree's cluster within a
few cycles can take one cycle more than the lone-cluster latency.

Decisions for the specification
===============================

Writing the models needed these choices. The models follow each of them,
and the specification must state them.

.. list-table::
   :header-rows: 1

   * - Subject
     - Choice in the models
   * - boundary value
     - a close records the port's accepted count, including words still in
       the skid, not the bank's write address
   * - merged trigger
     - the record store decides at the close edge, and a merged trigger
       records no boundary at any port
   * - frame-end strobe
     - it reaches the read control after the write strobe of the frame's
       last word and before the next one
   * - queue depths
     - with four records, no port ever has more than three frame ends
       waiting in either queue
   * - stop bit
     - decided at page start from the record's count of unsent clusters
   * - stop page
     - its trailer waits for the frame's marker even when its payload is
       full, and the marker is popped and the record released at that
       trailer
   * - padded page
     - a page without the stop bit that meets the marker pads, ends, and
       leaves the marker at the root, so the next page is an empty stop
       page
   * - release and trigger at one edge
     - both orders were explored and both are safe, but the specification
       must say whether a trigger at the edge of a release sees the freed
       record, because that decides whether it is merged
   * - exact-order reference points
     - "accepted" means the write event is registered at the read control,
       and "took" means a level-1 node registered the frame's first
       cluster. In edges, a cluster accepted at edge n counts from edge
       n + 2 (n + 4 after a pair conflict), and the frame's first cluster
       is registered at level 1 at edge 5 after its own acceptance at the
       earliest
   * - flags at reset
     - high, since the tree is empty
   * - marker path
     - a marker uses the bank's action for its cycle and the same one-cycle
       path as read data
   * - leaf flag
     - counts clusters only, so a marker in flight or at the head never
       holds the sibling back
   * - credit
     - counts registered head entries and the action in flight, without a
       bypass of a pop in the same cycle
   * - older order claim
     - false, so only the three rules of the specification's section Order
       within a frame may be stated
   * - merge link
     - three entries, a credit returned one cycle after the parent's pop,
       and a combinational flag from the entries and the child's head or
       flag. A registered flag lags the sibling subtree's data by one cycle
       and breaks the exact-order rule
