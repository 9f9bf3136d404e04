=============
Design review
=============

The plan was reviewed before design work started, from the requirements and
the plan alone. Each row gives the failing case that was shown, its
severity, the fix that went into the plan or the specification, and the
test or run that covers it. A second review of the plan added the rows
R2-1 to R2-5, and the protocol models added M-1 and M-2. A third review
of the plan, after RTL freeze, added the rows R3-1 to R3-5 on the registered
merge links. F-1 is a change
of the floorplan that the global-route runs forced; it is listed with its
failing case and runs in the same form, and has had no separate review. "Open" in the last column
means the covering test or run has not passed yet; the README lists what is
open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The pair's round robin sat beside the macro, so both ports' words and
       two grants crossed the columns and the west-column cut rose from
       about 280 to 450 signals, more than the reduced outline's tracks.
     - serious
     - ``hpf_pair_arbiter`` sits in the west strip between its two ingress
       units, and one 34-bit write bus leaves for each bank.
       ``hpf_bank_write`` keeps only the region address counters.
     - Global-route congestion at the west-column cut in both outlines;
       latency run.
   * - DR-2
     - Writing the port into a 9-bit channel field changed every channel of
       32 or more (port 5, channel 100 came out as 164).
     - serious
     - The input channel is 5 bits (18:14). Bits 22:19 are reserved on input
       and carry the port on output, so the output channel is
       {port, channel}.
     - Testbench run ``throttle``: reserved bits set on input, every output
       word's port and channel checked against the model.
   * - DR-3
     - West pins spread over 70% of the base edge sit above 70% of the
       reduced edge, and they may not move after base sign-off.
     - serious
     - West and east pins stay below 70% of the reduced core height.
     - The floorplan check on both placed outlines; the reduced outline's
       pin comparison with the base.
       On the routed base the floorplan check finds every west and east
       pin below 1,012.9 um (run r13); the reduced outline is not routed.
   * - DR-4
     - Sized from the first synthesis, the reduced outline could lose its
       north strip or no longer fit the north row.
     - serious
     - The outline is sized from the reduced outline's macro stack and
       channels, with the aspect between 1.55 and 1.65.
     - Outline derivation in the specification, section Floorplan;
       placement of both outlines.
   * - DR-5
     - The 30 um S and N strips carried three write buses (102 signals)
       against about 90 usable tracks.
     - serious
     - Channel heights are set from each channel's own worst cut, write
       buses may reach a write corner through a gap, and rows may be
       staggered.
     - Global-route overflow and congestion per channel in both outlines.
       The first global route overflowed in every channel and over the
       macros (run r06), which led to F-1. After the tree the channels
       hold 7 (S), 2 (A) and 1 (N) overflow in the base and similar
       figures in the reduced outline (run r11); detailed routing is in
       run r12. The base of run r23 ends global routing with 233 overflow,
       all of it the allowed residue on the macros' long edges, and routes
       with no violation. The reduced outline's trial with the same flow
       ended global routing with 1,257 overflow, much of it inside the
       macros at bank 3's south-west corner and over bank 1 under the
       20.86 um N channel; it is open.
   * - DR-6
     - The hub held 78 to 84% placed density before taps, repair and the
       clock tree.
     - serious
     - The east column's read controls, head buffers and level-1 nodes move
       to the east strip. Every logic region is budgeted at 60% placed, with
       soft blockages at the channel mouths. With F-1 the channels hold no
       logic, so the budget became 65% placed and 70% with the tree in.
     - Placement density map; global-route congestion. Base placed at
       62.5% (west), 62.1% (hub) and 59.9% (east), 68.8%, 67.1% and
       65.9% after the tree (runs r10, r11). Built, run r23 ended at 70.2%
       (west), 68.4% (hub) and 66.9% (east); the west strip held 466 hold
       cells, most on the cluster inputs, and the hold margin is now
       0.05 ns. The reduced outline, whose strips lose the north strip's
       rows, was placed at 65.2%, 64.1% and 64.5% in its trial; open.
   * - DR-7
     - ``addr1[7:8]`` sit on the write side's long edge, so twelve
       read-address signals were missing from the S and N budgets and from
       the read-address timing.
     - moderate
     - Every control pin's side is listed and counted in the budgets.
     - Placed and routed timing of the read-address path to the far macros.
       On the routed base of run r23 the read address meets setup at ss
       into every macro, the least slack +0.157 ns into bank 4, and its
       worst slew is 0.719 ns (bank 0's ``addr1``) against the 0.75 ns
       limit (``scripts/reports/paths.tcl``). Run r13 had 10.6 ns of slew
       on bank 3's ``addr1[0]``.
   * - DR-8
     - A pair conflict delays a write by up to two edges, and the order
       contract needs the subtree flag to lag by at most one register a
       level.
     - moderate
     - The latency table allows two edges, and the flag has at most one
       register a level and none before level 1.
     - Testbench runs ``latency`` (busy partner, both phases) and ``order``
       (cases with the leaf flag's timing); pipeline model. A registered
       leaf flag or a missing read-in-flight term is not visible at the
       ports while the exact-order premise holds, so that part rests on the
       pipeline model alone.
   * - DR-9
     - A downlink reset shortly after a trigger reached the FIFO cleared the
       FIFO's core side, so an event was lost without trace.
     - moderate
     - Only the core reset clears the FIFO. The downlink reset clears the
       decoder and stops writes, and the frame is flagged.
     - Testbench run ``reset_dl`` (reset across every cycle of a trigger's
       transfer, header flag).
   * - DR-10
     - Reserving time bin 511 for padding dropped valid clusters on every
       port.
     - moderate
     - Padding stays 0xFFFFFFFF, and only a port-15 word equal to it is
       dropped and flagged.
     - Testbench run ``throttle``: time bin 511 on every port, the padding
       word on port 15.
   * - DR-11
     - Triggers 1,024 crossings apart with busy ports filled the four-entry
       boundary queues, so accepted triggers were merged.
     - minor
     - Superseded by R2-4: a trigger is merged exactly when four frames are
       held, whatever the spacing, and flagged.
     - Testbench run ``frames`` (1,024-crossing spacing with busy ports);
       message model.
   * - DR-12
     - The cell ceiling of 76,000 lets synthesis reach three times the
       planned size before the size check fails.
     - moderate
     - None to the limit, which is a ceiling against runaway synthesis. The
       planned size is held by ``HEAD_DEPTH`` against the placed cell count.
     - Placed cell count in the run table at every placement.
   * - DR-13
     - Static drop was judged at the typical corner.
     - minor
     - Power and drop are judged at ``ss_100C_1v60``.
     - Sign-off ``ir`` check.
       Run r13: 0.34% (5.5 mV) at ``ss_100C_1v60`` and 109.0 mW.
   * - R2-1
     - An asynchronous downlink reset changed the decoder's event inside the
       setup window of FIFO flip-flops that are not reset, so a half-written
       event could be stored.
     - serious
     - ``dl_rst_n`` is synchronized into ``dl_clk`` on both edges and clears
       the decoder and the FIFO write request synchronously.
     - Testbench run ``reset_dl`` (reset falling at every point of a
       trigger's and a configuration write's decode).
   * - R2-2
     - With the crossing counter in ``core_clk``, the FIFO's one-cycle
       jitter made the header's bunch crossing wrong by one.
     - serious
     - The bunch-crossing and orbit counters run in ``dl_clk``, outside the
       decoder's reset, and each trigger carries its numbers through the
       FIFO.
     - Testbench run ``header`` (triggers at known distances from an orbit
       sync, with the clocks drifting).
   * - R2-3
     - At 60% density the west and east strips and the hub of the reduced
       outline cannot hold 0.46 mm2 of cells (about 74% needed).
     - serious
     - Bank-local read controls, head buffers and level-1 nodes may be
       placed in channels A and B, which take the spare S and N height. The
       budget is set per region from the first synthesis. Superseded by
       F-1: the channels carry wiring only, and the regions' budget is
       65% placed.
     - Placement density per region in both outlines (runs r10, r11).
   * - R2-4
     - The merge rule did not bound the closed frames waiting for their
       headers (20 could queue along one path), and the merge point
       depended on ``HEAD_DEPTH``.
     - serious
     - A four-entry frame-record store in the timing unit, released when a
       frame's stop page ends. A trigger is merged exactly when it is full.
     - Testbench run ``frames`` (a trigger every 100 core cycles, no
       clusters); message model.
   * - R2-5
     - A 10% derate does not turn the macro's typical view into a slow one.
     - serious
     - The typical-to-slow delay ratio measured on the standard-cell
       libraries is applied to the macro's delays as a late derate in the
       constraints, ahead of OCV.
     - Placed and routed timing of the read-data path. On the routed base
       of run r23, with the derate in the constraints, the read data of
       every bank meets setup at ss, the least slack +1.224 ns (bank 0).
       This is an estimate, since the macro has a typical view only.
   * - M-2
     - A frame boundary taken from the write address instead of the
       accepted count moved a word that waited in the skid at the close
       into the next frame.
     - serious
     - The boundary is the accepted count at the close edge.
     - Message model; testbench runs ``order`` (boundary case), ``frames``
       and ``random``.
   * - M-1
     - The plan claimed the order is exactly sorted for every cluster
       accepted before the ones that passed it. A cluster that a lower node
       forwards while its sibling subtree is briefly empty can wait at the
       upper node while later, smaller keys from the other side pass, and
       an earlier-accepted cluster is stuck behind it.
     - moderate
     - The order contract is restated in three parts (no interleaving,
       per-port order, exact order of a frame that was complete before the
       tree started on it).
     - Pipeline model property; testbench run ``order`` (the model's
       counterexample at full size, whose order is printed and not
       checked).
   * - F-1
     - With the hub in the centre column, 452 nets between the west strip
       and the hub crossed a full column of three macros, whose LEF blocks
       met1 to met4, against about 470 horizontal tracks in the reduced
       outline. Global routing did not converge (21,066 overflow).
     - serious
     - The hub moves to the middle slot of the west column, open to the
       west strip. Banks are paired by column (0 and 1 west, 2 to 4 centre,
       5 to 7 east), channels A and B grow to 60 um, the gaps to 40 um, and
       the channels hold wiring and repeaters only.
     - Runs r06 to r10: global-route overflow from 21,066 (base after the
       tree, r06) to 85 (reduced placement, r10); r11 for both outlines
       after the tree.
   * - R3-1
     - The pop loop of level-1 node 5 (east strip) by level-2 node 2 (hub)
       crosses the die twice in one cycle and missed setup by 1.0 ns at ss
       in every layout run (r20 to r33). The loop of level-2 node 3 by
       level-3 node 1 has the same form.
     - serious
     - ``hpf_merge_link`` on both loops, with three entries by the parent
       and credits by the child. We checked the plan and the RTL and found
       these sound. Every path across the die is one way, and the link's
       flag register is the only one that takes terms from both halves.
       A credit used in cycle c can be used again in cycle c+3, so three
       entries carry one word a cycle. A stand-alone simulation of a node,
       a link and a node passed 200 words in 200 cycles with the parent
       popping every cycle, and with random stalls it never wrote a full
       entry or reordered a word. A popped word goes straight into an
       entry that the flag sees, so the link acts as one more tree level
       with one more flag register, and a lone cluster at level-2 node 2
       cannot pass a smaller key of its frame held in the link or in node
       5. Markers pass in order and use credits like clusters. Nothing can
       deadlock, because every pop by the parent returns a credit and an
       empty link holds at least two. A core reset leaves both halves
       empty (three credits, flag high) at the same edge. The exact-order
       premise of more than 11 earlier clusters a port still holds on
       ports 10 to 15, because both ports of the pair must meet it (24
       clusters against at most 15 places from the level-1 buffer to the
       packer). A port then holds about 20 clusters between its SRAM read
       and ``ser_data`` at depth 4, under the 32 that the throttle check
       allows. Not checked: the pipeline model has no link, and the
       four-state, scan shift and timing checks were not run on the new
       RTL.
     - Latency run; run r35, where the base met setup at ss at sign-off
       (+0.016 ns) with no path of the loop among the worst. Every other
       testbench run passes on the links, with 1,000 clusters per 1,000
       payload slots in ``workload``. The pipeline model with a link
       between a level-1 node and the root passes, and fails with the
       link's flag registered (Frame-order protocol models, section Flag
       through the link).
   * - R3-2
     - The Interface Specification, section Latency, still gives edge n+11
       on every port with no contention and 13 with a busy partner. With
       the links a lone cluster on port 10 sampled at edge n is sampled on
       ``ser_data`` at n+12, and up to n+14 when port 11 sends at the same
       edge or the one before. The testbench's latency run fails on the link commit (worst
       latency 14 edges over 208 probes against 13, lone probes 12). The
       specification's worst case of 14 with contention holds only for a
       busy partner, since other ports' clusters can delay a word without
       bound.
     - moderate
     - The bound of 13 applies to the figure with no contention, which is
       what the requirements say. The Interface Specification gives n+11
       on ports 0 to 9 and n+12 on ports 10 to 15, with up to two edges
       more when the partner is busy. ``FIGURE latency_cycles`` is the
       worst lone probe, and each port is held to its own bound (11 or 12,
       13 or 14 with a busy partner). The Verification document's latency
       figure and the README's row follow.
     - Testbench run ``latency`` on every port in both phases, which
       passes with a figure of 12 edges.
   * - R3-3
     - The specification change also removed the sections Memories and
       Frames and order, with the frame boundaries, the frame-record store
       and the rules settled by the protocol models. The models' decisions
       (boundary at the accepted count, flags high after reset, head-buffer
       credit without bypass, a trigger at a release edge merged) are then
       stated nowhere in the plan, and the release notes cite the section
       Memories.
     - moderate
     - Both sections go back unchanged. The links change none of their
       rules.
     - Both sections were restored in the commit after the link commit,
       identical to the text before it.
   * - R3-4
     - Both receive halves stand in the hub beside their parents. A
       stand-alone synthesis of ``hpf_merge_link`` gives 3,969 um2 and 207
       cells before scan replacement, nearly all of it in the receive half
       (99 entry flip-flops and the read select). Added to the hub of run
       r30 (239,885 um2 of cells on 384,099 um2 of rows, 62.5%), about
       8,000 um2 takes it to about 64.5%, and the reduced outline from
       63.0% to about 65.1%, against the 65% placed budget, where the
       placer already pushed hub cells into the gaps. This is an estimate.
     - moderate
     - None in the plan yet. The next placement reports the hub with the
       links in it, and the base's utilization rises by about 0.6 points,
       inside the floorplan check's window of 2.
     - Run r35: the base placed the hub at 63.7% and the west strip at
       64.1%, inside 65%, but built them at 70.3% and 72.0%, over the 70%
       budget (open).
   * - R3-5
     - The specification's section RTL freeze still names commit
       ``0f8fd38`` as the last change to the RTL and its synthesis of
       31,491 cells as the base's netlist, and the README says that no RTL
       change was made. Run r33's databases, and the frozen netlist written
       from its base, have no links, so the reduced outline of r33 is not
       equivalent to the RTL.
     - minor
     - The freeze moves to the commit of the links. The base is
       synthesized and built again, the frozen netlist is written from
       it, and the reduced outline is rebuilt from that. The base is not
       signed off yet, so the rule that the netlist stays frozen after
       base sign-off is kept.
     - Run r35 synthesized 32,056 cells and built and signed off the base
       from them. The reduced outline's equivalence with the new frozen
       netlist is in run r37 (open until it passes).
