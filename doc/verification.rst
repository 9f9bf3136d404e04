==========================
Fieldfare-HPF Verification
==========================

The top-level testbench ``fieldfare_hpf_tb`` drives ``fieldfare_hpf``
through its ports alone and checks every output in every core cycle against
a reference model, the package ``hpf_ref_pkg``. Every check in both follows
from the Fieldfare-HPF Interface Specification and never from the RTL. A run
is chosen by ``+test=NAME`` and ends with the line ``BENCH PASS`` or
``BENCH FAIL``. Every mismatch prints what was expected and what was seen.
It is also counted, so one failing check fails the run.

Testbench
=========

Clocks and stimulus
-------------------

``core_clk`` runs at ``+period_ns``, which sign-off sets to 12.475 ns.
``dl_clk`` runs at 24.95 ns in some runs and at 25.05 ns in others. The
slower clock drifts by 100 ps a cycle against ``core_clk``, so a run sees
every phase between the two clocks. The start phase of ``dl_clk`` comes
from the seed and never puts the two clocks' edges at the same instant.
Inputs change at the falling edge of their own clock. The outputs are
sampled half a core period after each rising edge, so "edge n" in a message
is the n-th rising edge of ``core_clk`` since time zero.

Clusters come from two sources: words planned for given edges, and a
background generator. The generator lets each port send at most one word a
bunch crossing, at a chosen or random half of it, and stop while its
throttle is high when the run says so. Crossings are counted from the third
edge after the core reset's release, as the specification defines them.
Each word carries a 14-bit tag in its charge and flags, so a word of a port
is unique among those that can be in flight, and the model finds it again
on ``ser_data``. The tag is a count scrambled by an odd multiplier, so every
charge bit toggles early in a run. Ports without a word carry random data
with ``cl_valid`` low. ``scan_in`` carries random data throughout, and
``scan_en`` and ``test_mode`` stay low. A xorshift generator in the
package makes all the stimulus from the test name and ``+seed``, so a run
is the same on the RTL and on a netlist.

Every run starts with a few cycles that are not judged. ``reset_core``,
``reset_both`` and ``random`` fill them with random inputs while both resets
are high, so a gate-level run leaves an arbitrary state when the reset
acts. Checking starts when ``core_rst_n`` first falls.

Reference model
---------------

The model predicts exactly what the specification fixes and holds the rest
to its bounds, because the design's internal timing is free. It learns each
word's fate from the output. When a port's word leaves, the port's earlier
words that never left are dropped, and each such drop must be legal at its
own edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Serializer idle and page shape
     - ``ser_data`` zero and ``ser_start`` low whenever ``ser_valid`` is
       low. ``ser_start`` with the first header word only. 16 header words
       on consecutive edges, 2,031 payload words, padding on consecutive
       edges once it starts, the trailer on the next edge. Outputs change
       only at a rising edge of ``core_clk``, or when the core reset falls.
   * - Header
     - Version 0x01, length 16, zero fields, link ID in force at the first
       header word, page and frame sequence numbers from 0 after the core
       reset, page count, and the orbit and crossing equal on every page of
       a frame. Frame 0 reports orbit 0 and crossing 0.
   * - Trailer
     - CRC-32 of the first 2,047 words. The model checks itself against the
       specification's check value 0x2144DF1C at the start of every run.
   * - Words
     - Every word leaves with the port number in bits 22:19 and every other
       bit unchanged. Each port's words leave in the order they were
       accepted, exactly once, in the frame that was open at their edge.
   * - Acceptance
     - Ignored in reset, at the first two edges after the release and while
       the port is disabled. The padding word on port 15 is dropped and
       flagged. Any other word may be missing only if its port's accepted
       words minus the words already on ``ser_data`` were at least 256 at
       its edge, or if its port broke the one-word-per-crossing rule at or
       before that edge and its skid buffer may still be full (see below).
       A word that is surely dropped must be flagged on its frame's stop
       page.
   * - Frame boundaries
     - Each frame boundary is one core edge E with t < E <= t + 250 ns for
       the trigger sampled at t, the same edge for all 16 ports.
   * - Frame store
     - A trigger opens a frame unless four frames are held, counting a
       frame as held until its stop page's trailer has left. Merged
       triggers set the flag.
   * - Stop bit
     - Set only after the frame can have closed. It must be set once the
       frame has surely closed and 2,031 clusters or fewer are left. A page
       without it carries at least one cluster and pads only after the frame
       closed, and an empty stop page then follows.
   * - Flags
     - Drop, merged-trigger and downlink-reset flags never set without a
       possible cause before the page's first header word, never lost from
       one page to the next, and present on the stop page wherever the cause
       is certain.
   * - Throttle
     - High in reset and after the first two edges after the release, low
       after the third for an enabled port. Afterwards high only if the port
       may be disabled or its occupancy may have reached the watermark,
       within two edges. Low only if the port may be enabled and its
       occupancy may be under the watermark, taking the occupancy as at
       least the accepted words less those sent, less 32.
   * - Downlink
     - Words decoded by the rules of the specification, including the
       configuration data word whatever its code, the downlink reset's
       first and second edges after the fall and after the rise, the core
       reset's first four ``dl_clk`` edges, the crossing and orbit numbers
       exact after an orbit sync, and configuration writes taking effect
       within 250 ns.
   * - Order
     - A frame leaves in exact key order {time bin, port} when each port's
       time bins are non-decreasing in it and every port still had more than
       11 clusters of earlier frames not yet on ``ser_data`` 5 edges after
       its last cluster was sampled. The model counts only clusters that
       leave after that edge, so a cluster on ``ser_data`` right at it does
       not count.

Most frame-level checks run when an epoch ends. An epoch ends at a core
reset, where frames that were cut short are checked only as far as they
went, or at the end of the run, after the testbench has closed the open
frame and waited for its last page. The trigger that opened each frame is
found from the orbit and crossing in its header. So a lost trigger or a
false one shows up as a frame that should not exist or a merge that four
held frames do not explain.

The specification leaves some quantities open. The model uses the bounds
below for them, and each one only widens what it accepts.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Bound
     - Value
     - Use
   * - Skid buffer after a rule break
     - 8 edges
     - A port that sent two words in one crossing may find its skid buffer
       full from that edge until neither port of its pair has sent a word
       for 8 edges.
   * - Release of a frame after its trailer
     - 2 edges
     - A trigger within 2 edges of a trailer may see the frame as held or as
       released.
   * - Frame close seen by the packer
     - 4 edges
     - The stop bit is required only from 4 edges after the latest possible
       boundary edge.
   * - Crossing 0 after the core reset
     - 1 before to 5 after
     - Until the first orbit sync, the crossing number of a trigger may count
       from any ``dl_clk`` edge in this range around the first one after the
       release.

Runs
====

Each run is named after its plusargs. All twelve take about 6 s on the RTL
together (Verilator, one thread), of which ``order`` takes 2 s.

.. list-table::
   :header-rows: 1
   :widths: 13 7 40 40

   * - Run
     - ``dl_clk``
     - Drives
     - Checks, and where the rule or finding is
   * - ``test=workload``
     - 24.95
     - Every port sends every crossing and obeys its throttle, time bins
       rising through each frame, a trigger every 7,000 core cycles, 30,000
       cycles in all.
     - Everything above, and the throughput figure (section Throughput).
   * - ``test=latency``
     - 24.95
     - One cluster opens a page, then a lone cluster on every port in both
       halves of the crossing, alone, with the pair's partner at the same
       edge, at the edge before, and at both. Last, eight frame closes,
       each with one lone probe on port 10 or 11, 4 to 7 edges after the
       core edge that follows the trigger's ``dl_clk`` edge.
     - The latency figure. A lone probe takes at most 11 edges on ports 0
       to 9 and 12 on ports 10 to 15, which pass a merge link. A probe with
       a busy partner takes at most 13 and 14 edges (section Latency;
       DR-1, DR-8). A probe at a close is held to the lone bound when it
       leaves in the page that was open at its edge, and each of the two
       ports must have probes on both sides of the close.
   * - ``test=order``
     - 25.05
     - Two rounds of a frame of 100 clusters on every port, then a frame
       sent in full while it drains: equal time bins on all ports, then
       six ports with time bins 0, 7, 300 and 511 repeated. Then the cases
       from the protocol models (see below).
     - Exact key order of both late frames and of every directed frame that
       meets the premise, per-port order, frames never interleaved, each
       word in the frame open at its edge (sections Order within a frame,
       Frames; DR-8, M-1).
   * - ``test=frames``
     - 24.95
     - 45 triggers 100 core cycles apart with no clusters; a frame of 3,040
       clusters; a frame that ends in the middle of its first page; busy
       ports with triggers 1,024 crossings apart.
     - One stop page for each empty frame, with its own numbers; merges
       exactly when four frames are held, with the flag (at least one
       certain merge is required); page count and stop bit; padding and
       the empty stop page (sections Pages, Frames; DR-11, R2-4).
   * - ``test=throttle``
     - 25.05
     - Watermarks 0, 257, 256, 1, 20, 100 and 255 on ports 0 to 6; every
       port sends every crossing without regard to its throttle until the
       regions are full; then time bin 511 on every port, channels 0 and
       31, reserved bits set, the padding word twice on port 15, and the
       word of port 5 with time bin 7 and bits 22:19 at 1111; then the same
       without padding words. Last, words on eight consecutive edges from
       both ports of pairs 0 to 3 and from one port of each other pair
       (ports 8, 11, 12 and 15), whose partner sends one word a crossing.
     - Throttle bounds, legal drops and drop flags, port number in every
       word, a drop flag for port 15 alone (sections Throttle, Acceptance
       and drops, Cluster word; DR-2, DR-10). In the burst, drops only on
       the ports that broke the rule, each flagged, and every accepted word
       intact and in order. At least one word must find its skid buffer
       full, or the run fails.
   * - ``test=config``
     - 24.95
     - Writes during traffic: link ID, port enables off and on (one port
       while it sends every crossing), watermarks under load, reserved
       words, unused addresses, address bits 11:8 and high data bits set,
       data words coded as a trigger and as an address, and an address that
       ends a burst and takes the next idle word as its data. Idle words
       carry random low bits.
     - Section Configuration registers, and the link ID in every header.
   * - ``test=header``
     - 25.05
     - A trigger before any orbit sync; triggers 1, 2, 3, 3,563 and 3,564
       crossings after a sync; a second sync mid-orbit and triggers 5, 69
       and 71 crossings after it, each burst starting with one frame held.
     - Orbit and crossing of every frame exact, the wrap from 3,563 to 0
       without a sync, header fields and CRC (sections Header,
       Bunch-crossing and orbit numbers; R2-2).
   * - ``test=reset_core``
     - 24.95
     - From random inputs, the core reset alone. Then the core reset alone
       in the middle of a page, during a header, and between a
       configuration address and its data. Every release has a cluster on
       every port at the first three edges and a trigger at the first
       ``dl_clk`` edge.
     - Only the third edge's clusters accepted, throttles high and
       ``ser_valid`` low during the reset and from 0.5 ns after the fall,
       throttles low after the third edge, configuration back to its reset
       values, sequence numbers from 0, the interrupted write lost (section
       Core reset).
   * - ``test=reset_dl``
     - 25.05
     - The downlink reset alone, at eight periods, falling 1 ns before
       ``dl_clk`` edges 2 to 5 around a trigger at edge 4, and around a
       configuration address and data at edges 3 and 4. It also puts an
       address or a trigger at the first and second edges after the fall
       and after the rise. Watermark writes of 0 make each write visible on
       the throttle.
     - Events decoded before the reset delivered, no other event, the
       decoder cleared, the open frame carried on, the downlink-reset flag
       on every frame open during a reset and on none that closed before or
       opened well after (section Downlink reset; DR-9, R2-1).
   * - ``test=reset_both``
     - 24.95
     - From random inputs, both resets together; then together in traffic,
       core first, and downlink first, each overlap three periods apart,
       with accesses after every release.
     - As the two runs above, for each order (section Resets).
   * - ``test=random +seed=1``, ``+seed=2``
     - 25.05, 24.95
     - Mixed traffic at random rates, with throttles obeyed or not, and
       random triggers, syncs, watermarks, link IDs, port enables, reserved
       words, downlink resets and padding words, for 16,000 cycles.
     - Everything above.

The directed cases asked for by the design review are in these runs:

* A downlink reset that falls just before a ``dl_clk`` edge while a trigger
  or a configuration write is being decoded: ``reset_dl``.
* A trigger exactly N crossings after an orbit sync reports crossing N, for
  several N and clock phases: ``header``.
* Triggers every 100 core cycles with no clusters: ``frames``.
* Port 5 with reserved bits set on input: ``throttle``.

Cases from the protocol models
------------------------------

Each counterexample of the Frame-order protocol models (section
Counterexamples) is a directed case. The ``order`` run names the frame
that each directed trigger opens, and fails when such a trigger opens no
frame, or when no frame of an order case meets the exact-order premise.
It prints how many did.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Counterexample
     - Case
     - Checks
   * - Boundary from the write address
     - Eight triggers, each at a ``dl_clk`` edge whose phase to
       ``core_clk`` moves by an eighth of a core period from one to the
       next. Both ports of every pair send at the same edge, so one of them
       waits for the bank's write port. Pair j sends at edges e + j + 8k
       for k of 0 to 3, where e is the core edge before the trigger is
       sampled, so a waiting word sits at every edge of the 250 ns window.
     - Every word in the frame open at its own edge, and one boundary edge
       for all 16 ports inside the window. Every trigger must open a frame.
   * - Older order claim
     - Two empty frames, then two clusters of bin 0 on port 0, then X
       (port 0, bin 1), L (port 1, bin 0) 8 edges later and Y (port 8,
       bin 0) 4 edges after L.
     - Frames, ownership and per-port order only. Nothing drains ahead of
       the frame, so its order is free. The run prints it, and on the RTL
       Y leaves before X and X before L, which the older claim forbids.
   * - Register before level 1
     - A (port 0, bin 0), a close, then B (port 1, bin 1) at the last edge
       of the close's window and C (port 0, bin 0) 0, 1, 2, 3, 5 or 8 edges
       after B. Each point follows a frame of 40 clusters a port and starts
       once the smallest backlog of any port (its clusters not yet on
       ``ser_data``) is down to 20. Two more points, with C 1 and 3 edges
       after B, start at 14 and 13.
     - C leaves before B wherever the premise holds. On the RTL it holds
       at seven of the eight points, and not at the last.
   * - Read in flight
     - Behind the same kind of frame, a cluster on port 0, then port 3 0,
       1 or 2 edges later, then port 2 two edges after port 3, all with one
       time bin, from a backlog of 20. Two more points start at 14 and 12.
     - Port 2's cluster leaves before port 3's wherever the premise holds.
       On the RTL it holds at all five points.
   * - Lone cluster latency
     - The lone probes of the ``latency`` run, on every port in both halves
       of the crossing.
     - At most 11 edges on ports 0 to 9 and 12 on ports 10 to 15. The run
       prints the worst of each group, which is 11 and 12 on the RTL.

The recipe of the protocol models for the older claim names only the two
empty frames. In the block, X then still reaches the root before L and Y
arrive, and the frame leaves as X, L, Y. The two clusters ahead of X keep
the root busy, so that X waits one level below it, where Y overtakes it.

We ran each order case against copies of the RTL with the fault of its
model run written into the copy. The boundary taken from the write address fails
the ``order`` run with a boundary error at each of the eight points, and
also fails ``frames`` and ``random`` with seed 2. A register in the leaf flag, and the leaf flag without its
read-in-flight term, pass all twelve runs. Both faults do reorder the
same frames when they are sent into an empty tree (B before C, and port 3
before port 2), but there the order is free. Under the premise they did not
show, and we do not expect them to. A port that still has more than 11
clusters of earlier frames not yet on ``ser_data`` has at least two of them
at or below its level-1 node, because the nodes and the packer above hold
at most 10. So the level-1 node is still in the earlier frame 5 edges after
the new frame's last cluster was sampled. By then every cluster of the new
frame has reached its read control, so a flag that is one cycle late is
already right. The new clusters are also read in right behind the earlier
frame's end, before the node can pass it, which hides the missing
read-in-flight term. That second argument is not a proof: a head buffer
that runs dry at the end of the earlier frame while its partner wins the
read port could still show the fault. On ports 10 to 15 a merge link adds
three entries above the level-1 node, so the first argument needs more than
14 clusters there. The testbench keeps the Interface Specification's
figure of 11, so for those ports the premise alone does not prove that the
level-1 node is still in the earlier frame.

Figures
=======

``FIGURE clusters_per_kcycle N`` comes from the workload run. N is 1,000
times the clusters over the payload slots of the pages that start at least
800 cycles after traffic begins and end before it stops. A payload slot is
a cycle after a page's header and before its first padding word or its
trailer. The run fails under 1,000.

``FIGURE latency_cycles N`` comes from the latency run. N is the worst
count of edges over the lone probes, from the edge that samples the probe
on ``cl_data`` to the edge at which it can be sampled on ``ser_data``. A
lone probe meets no contention and no header, which is how the
requirements define latency. The probes with a busy partner are reported
on their own line::

   contention probes: worst latency 14 edges (13 on ports 0 to 9, 14 on ports 10 to 15), over 176 probes

Each port is held to its own bounds.

.. list-table::
   :header-rows: 1

   * - Ports
     - Lone probe
     - Busy partner
   * - 0 to 9 (banks 0 to 4)
     - 11
     - 13
   * - 10 to 15 (banks 5 to 7, through a merge link)
     - 12
     - 14

The run also fails when any port has no probe of either kind on
``ser_data``, or when a lone probe takes more than 13 edges. In the bench
run of sign-off (``--only lock,design,bench``) on the RTL with the merge
links, N is 12, and the worst lone probes are 11 edges on ports 0 to 9 and
12 on ports 10 to 15. Setting any one bound a step lower (the link's edge,
the conflict's two edges or the 11 edges) fails the run on the ports
concerned.

The probes around a frame close test the merge link's subtree flag while
its child shows a marker. Because ``dl_clk`` runs at exactly half the rate
of ``core_clk`` in this run, every close comes the same number of edges
after the trigger's ``dl_clk`` edge, so the last probe that still lands in
the closing frame is on that frame's last edge. In the sign-off run above
this is the probe 5 edges after the core edge that follows the ``dl_clk``
edge. It
reaches level-3 node 1 in the cycle in which the frame's marker from banks
6 and 7 first heads level-2 node 3, while the link above that node is
empty. The link's flag must then be high, so the probe leaves after 12
edges like any other lone probe on those ports. The later probes fall into
the next frame and wait for its header, so they are only counted::

   closing probes on port 10: 2 in the page open at their edge, 2 behind the next frame's header

Running
=======

Sign-off builds the testbench with Verilator (``--binary --timing``) from
the RTL, the SRAM model ``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v``,
``tb/hpf_ref_pkg.sv`` and ``tb/fieldfare_hpf_tb.sv``, with the time scale
1ns/1ps. It runs each entry from the project root with
``+period_ns=12.475`` added.

Surviving mutants
=================

Two mutants of the sign-off draw survive every run (``--only
lock,design,bench,coverage,mutants`` on the RTL with the merge links: 28 of
30 caught over all modules and 20 of 20 in control logic, with 98.5% of
lines and 98.1% of branches covered). We looked at each in the RTL and
found no input sequence within the specification that makes it visible at
the ports, so they are listed here rather than answered by a test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports cannot show it
   * - ``read_strobe`` of ``hpf_read_control`` loses its reset (drawn in
       bank 5)
     - The strobe only lowers the port's occupancy, which the core reset
       holds at zero. The strobe's input, the read grant, is low in reset
       because the read pointer, the write count and the frame-end queue are
       cleared, so the strobe is cleared by the first core edge inside the
       reset anyway. The internal reset ends at least two core edges after
       ``core_rst_n`` rises, and the minimum reset of 199.6 ns spans 16 core
       cycles. Only a reset in test mode with no core edge in it could
       leave a stale strobe.
   * - ``holds_cluster`` stuck at 0 in the subtree flag of
       ``hpf_merge_node`` (drawn in level-2 node 1), so the flag ignores a
       cluster in the node's own output buffer
     - A parent reads a child's flag only while the child's output buffer
       is empty. The term for the child's own buffer then matters for one
       cycle, right after the parent took the child's last cluster, and
       that cluster is already in the parent's buffer. Without the term the
       parent can take a lone cluster from its other input one cycle
       earlier. In a frame that meets the exact-order premise no cluster of
       the frame can enter the child's subtree in that cycle, because every
       flag below already reports its subtree done, so the order is the
       same and only later words move one cycle earlier. The specification
       leaves that timing free, and outside the premise it leaves the order
       free.

The draw also inverts the marker bit of the child's head in the subtree
flag of ``hpf_merge_link``, in the link above level-2 node 3. The
``latency`` run catches it with the probes around a frame close. The
inverted flag is low while the child shows the frame's marker, so level-3
node 1 holds the probe on port 10 or 11 for one edge and it takes 13.

Not checked
===========

* Which word of a rule-breaking port is dropped. That depends on the bank
  write round robin, which the specification leaves free, so the model
  accepts any such word as dropped within the window above.
* The claim that triggers one orbit apart never merge at any load, which
  would need several orbits of full traffic.
* Exact key order outside frames that meet the premise above. Other frames
  are held to per-port order only. So a register in the leaf flag, a leaf
  flag without its read-in-flight term, or a registered flag in the merge
  link would pass every run. The protocol models catch all three (section
  Cases from the protocol models, and Frame-order protocol models, section
  Flag through the link).
* Latency with a header in the way, and the time from the tree's offer to
  a page start, except through the throughput figure.
* The orbit counter beyond a few orbits and the sequence numbers beyond a
  few hundred, so their upper bits are never seen set.
* The bank write and read round robins, which the specification leaves
  free.
* Scan shift and ``test_mode``.
