===================================================
r35: make signoff with the merge links, base outline
===================================================

``make -k signoff`` of commit ``ac055d8`` in a clean clone on 7 threads,
with ``SIGNOFF_ARGS=--record``: the RTL with both merge links and their
combinational flag (Fieldfare-HPF Specification, section Merge link), on
the flow of release 1.0. The base ran end to end without intervention in
1 h 40 min. The reduced outline ran in a second clone of the same commit
(``make -k signoff-reduced``), started beside the base, and was stopped
after its global route, when run r36's flow changes were ready.

The base meets setup and hold at every corner for the first time. The
loop that missed by 1.0 ns from r20 to r33 is gone from the reports, and
the ECO round had 0.11 ns to find.

.. code-block:: text

                                       r33 (562e157)     r35 (ac055d8)
   synthesis                           31,491 cells      32,056 cells
   placed density west/east/hub        62.3/60.2/62.5%   64.1/61.9/63.7%
   setup after the route stage's       -6.75 ns          +0.22 ns
     repair (global-route parasitics)
   detailed route                      0 violations      0 violations (18 iterations)
   antenna nets after the rounds       5                 3
   ECO round, setup WNS                -9.277 -> -1.001  -0.106 -> +0.016 ns
   ECO round, hold WNS                 -0.019 -> +0.053  +0.001 -> +0.046 ns
   sign-off setup at ss                -1.0008 ns        +0.0155 ns
   sign-off hold                       +0.053 ns         +0.041 ns
   cell area                           503,248 um2       515,118 um2
   wire                                2.448 m           2.431 m
   power                               108.7 mW          109.8 mW

Sign-off
========

.. code-block:: text

   FAIL  slack        48 of 49 items passed
           fail pending/*: nothing fails under the pending row fieldfare_hpf-base:slack: remove the row
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 401.61 ps (at most 150), g_port[10].u_head_buffer/g_entry[1].value[1]$_DFF_P_/CLK; 76 of 8661 pins over
   OPEN  antenna      3 nets: g_bank[5] din0[30], din0[12] and one more on met4
   OPEN  electrical   slew at ss 256 pins, worst g_bank[6] din0[20] 1.575 ns; tt 31, worst ser_data[5] 0.994 ns
   SIGNOFF FAIL fieldfare_hpf-base (not signed off): 24 passed; failed: slack, clocks; open: antenna, electrical

The slack item fails only because the open-items list still held the
setup miss. DRC, LVS, routing, equivalence, gate simulation, power and IR
drop pass. The own checks pass scan shift and four-state simulation and
miss two items:

.. code-block:: text

   MISS  region west built at 72.0% of 197265 um2 of rows (budget 70%)
   MISS  region hub built at 70.3% of 384099 um2 of rows (budget 70%)
   MISS  core_clk skew 1.027 ns against 0.500 ns at slow
   MISS  core_clk clock-pin slew at most 1.067 ns against 0.750 ns at slow, 27 pins over
   ok    core_clk mean insertion delay 4.002 ns against 4.200 ns at slow
   MISS  core_clk skew 0.387 ns against 0.200 ns at fast
   ok    core_clk mean insertion delay 1.495 ns against 1.600 ns at fast

Causes
======

Clock slew at tt. All 76 pins are on the ten leaf nets under port 10's
head-buffer clock gates. Their registers stand in two groups, at x = 1,570
um in the gap west of bank 5 and at x = 2,320 to 2,360 um in the east
strip, and each leaf buffer drives both groups. The centre of its loads
lies on bank 5, so the centring step left it where the tree builder put it
(FLW-0951). The links pull level-1 node 5's output register towards the
hub, and some of the head-buffer bits follow it into the gap.

Slew at ss. The 80 nets over the limit (253 pins) run 620 to 1,560 um from
a strong buffer (``buf_12``, ``buf_16``) to their loads: SRAM write data
of banks 5 to 7, the links' data and strobes, a few ports. 123 of the pins
are antenna diodes on those nets. Global-route parasitics read these nets
inside the limit with its 20% margin, so the route stage added no
repeater.

Region densities. The links' receive halves add about 8,000 um2 to the
hub (Design Review, row R3-4), and the west strip took some of the hub's
spill. Both regions were placed under 65% and grew by 6.6 and 7.9 points
through the tree, the route-stage repair and the ECO round.

The three antenna nets are bank 5's write data on met4, each with 11 to
33 diodes already, so a diode more does not help. A repeater near the pin
would cut the met4 run. Run r36 takes the first two causes and this one.

Reduced outline, to global route
================================

.. code-block:: text

                                       r33               r35
   placed density west/east/hub        63.1/61.6/63.0%   64.7/62.3/64.2%
   clock balance, last pass (ss,       3.595 to 4.210    3.602 to 4.237 ns
     placement parasitics)
   setup after the route stage's       not recorded      +0.60 ns
     repair (global-route parasitics)
   global route wire                                     3,115,432 um

Not checked
===========

The reduced outline's detailed route, ECO round, sign-off and own checks
did not run on ``ac055d8``. The hand-off views of the base were built but
not compared with r33's.
