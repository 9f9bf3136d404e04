======================================================
r30: make signoff of the release commit, both outlines
======================================================

``make signoff`` of commit ``5480848`` in a clean clone, with
``SIGNOFF_ARGS=--record``, on 7 threads for each outline, driven as in
run r26:

.. code-block:: sh

   make -k signoff-base FLOW_THREADS=7 SIGNOFF_ARGS=--record
   # started once the base's 3_place.odb existed, beside the base:
   make -k signoff-reduced FLOW_THREADS=7 SIGNOFF_ARGS=--record

The two halves are the two prerequisites of ``make signoff``; the reduced
half starts after the base's placement because its frozen netlist comes
from the base's ``3_4_place_resized.odb``. Nothing was carried over from
an earlier run and no stage was restarted.

Commit ``5480848`` differs from r26's ``76724c0`` in the flow by one
setting: the reduced outline takes one antenna round after detailed
routing instead of three. In r26 the reduced outline's second round held
one routing violation for 53 iterations, and its make stopped with its
session before writing a routed database.

Base
====

The base's flow is unchanged, and the base came out as in r26 (and r24):
3,180,285 um of global route with 230 overflow, and the same ECO round:

.. code-block:: text

   took the ECO round's database: setup WNS, TNS, hold WNS
     -9.277 -55.073 -0.019 before, -1.001 -19.082 0.053 after

Its hand-off views are byte for byte r26's, except the date that each
SPEF header and the GDS records carry, and the 15 figures that sign-off
wrote into ``runs/signoff.csv`` are r26's. Sign-off:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   9 of 19 items passed
   OPEN  slack        47 of 48 items passed
   PASS  drc 3 of 3, lvs 10 of 10, routing 6 of 6, equiv 6 of 6, rtl, crossings,
         clocks, power, ir, gatesim, bench, coverage, mutants and the rest
   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 25 passed; open: antenna, slack, electrical

The open items' figures are r26's: setup -1.0008 ns at ss on 49
endpoints (level-1 node 5's loop), 175 slew and 5 capacitance pins at ss,
5 antenna nets; hold +0.053 ns at ff. The own checks gave the same
results as in r26: scan shift, four-state simulation and floorplan pass;
the clock tree misses skew at both corners (1.443 ns at ss, 0.545 ns at
ff) and clock-pin slew at ss (0.962 ns on 10 pins).

.. image:: r26-base-routed.png

Reduced
=======

The reduced outline implements the frozen netlist that ``flow/frozen.tcl``
derived from the base's ``3_4_place_resized.odb`` (5,433 buffers removed,
8,423 flops on 16 chains in the base's order), with the base's committed
pin file. Up to the end of detailed routing it gave r26's figures:

.. code-block:: text

   placed density   west 63.1%, east 61.6%, hub 63.0% (budget 65%)
   global route     408 overflow; setup met at global route within the 0.6 ns margin
   detailed route   0 violations, 1 h 51 min (6,654 s), 2.408 m of wire
   antenna round    84 violations after the route, 19 nets after the one round (37 min)

The ECO round then found setup at -0.060 ns and hold at +0.005 ns on its
extraction, resized one cell and put in 47 hold buffers, and its route of
the 103 changed nets stopped on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin g_bank\[1\].u_read_control\/g_side\[0\].write_count\[6\]$_DFF_PN0_/RESET_B
     does not have access point
   [INFO FLW-0962] ECO route attempt 1 stopped on 1 pins without access; 6 nets on their cells routed again

Its second attempt was still routing after 42 minutes, against 8 minutes
for the base's whole round, and was stopped (the openroad process
was killed) so that the run could finish within its session. The make
then did what it does for a round that does not close:

.. code-block:: text

   kept the router's database: the ECO round did not close ([INFO FLW-0962] ECO route attempt 1
     stopped on 1 pins without access; 6 nets on their cells routed again)

So the reduced outline was finished, viewed and signed off from the
router's database, without the ECO round's repairs.

.. image:: r30-reduced-routed.png

Sign-off (``signoff run ... -D variant=reduced --record``):

.. code-block:: text

   PASS  frozen       1 of 1 (8,583 cells added, 106 removed, 643 resized; logic kept)
   OPEN  antenna      19 nets, among them net9820 on met4 at bank 1's addr1[0] (ratio 8,797 against 7,495)
   OPEN  electrical   slew at ss 227 pins (worst bank 4's din0[2] 2.454 ns), at tt 42, at ff 35;
                      no capacitance pin over
   OPEN  slack        setup/func/ss -0.0602 ns, g_port[11] occupancy[4] to g_port[10] skid_second[15],
                      11 of 17,320 endpoints; hold +0.014 ns (shift, ff), +0.042 ns (func, ff)
   FAIL  clocks       port_skew/func/ss core_clk 0.865 ns (at most 0.5), ser_data[23]'s register at
                      5.16 ns against a mean of 4.295 ns, 13 of 544 port registers over;
                      clock slew at tt 216 ps (at most 150) on g_port[11]'s write_event clock pin
   PASS  drc 3 of 3, lvs 10 of 10, routing 6 of 6, equiv, rtl, crossings, power, ir, gatesim,
         goals 4 of 4 (die 3,444,013 um2 against 3,452,100) and the rest
   SIGNOFF FAIL fieldfare_hpf-reduced (not signed off): 25 passed; failed: clocks;
     open: antenna, slack, electrical

The three open classes are open because the design-wide rows of
``signoff/pending`` name them, although those rows were written for the
base. ``clocks`` has no row and fails. Figures: 40,424 placed cells,
503,753 um2 of cells, 2.408 m of wire, 108.7 mW, static drop 0.34%
(5.48 mV), setup +3.59 ns at tt and +4.19 ns at ff.

The project's own checks, run by the same make:

.. code-block:: text

   scan_shift   pass       xprop   pass       floorplan   pass
   pins_match   pass (base and reduced routed databases)
   clock_tree   slow and fast: the check stopped with "invalid command name NULL" while it
                named the earliest and latest sinks, before its verdicts

The clock-tree check was mended (a sink without a database pin ended the
walk along its branch) in commit ``8b8b837``, and run again on this run's
reduced database and sign-off SPEFs. It misses at both corners:

.. code-block:: text

   slow  core_clk skew 2.024 ns (target 0.5), mean insertion 4.509 ns (4.2),
         clock-pin slew 1.742 ns on 43 pins over 0.75 ns (worst clkbuf_leaf_9_core_clk/A)
   fast  core_clk skew 0.685 ns (0.2), mean insertion 1.665 ns (1.6), slew 0.831 ns on 12 pins
   dl_clk passes at both corners (skew 0.116 and 0.044 ns)

The mended check gave the same verdicts on the base's database as before
(skew 1.443 ns and 10 slew pins at slow).

The reduced tree's cause, read from the two final databases: the tree
builder put the roots and first-level buffers of both ``core_clk`` trees
in channel A instead of channel B, where the base has them.

.. code-block:: text

                                  base (um)       reduced (um)
   core_clk pin buffer            (852, 1,504)    (852, 1,423)
   register tree root, clkbuf_0   (1,199, 947)    (1,190, 506)
     first level                  (843, 938)      (839, 509)
                                  (1,553, 941)    (1,543, 506)
   gates' tree root, clkbuf_0     (1,414, 941)    (1,568, 694)
     first level                  (1,061, 938)    (1,568, 337)
                                  (1,767, 938)    (2,325, 642)

The registers' centre is about as far from channel A as from channel B:
at (742, 733) um in the base it is 232 um from channel B's middle and
251 um from channel A's, and at (753, 713) um in the reduced outline it
is 231 um from A's and 252 um from B's. That fits the flip, though the
builder's own choice of its root's place was not traced. In the reduced
outline the pin buffer drives about 1,250 um of wire down to the roots
(base about 900 um) with an antenna diode on it (``ANTENNA_95``), and the
gates' first-level buffer at (1,568, 337) um drives twelve leaf buffers
spread over the hub up to 1.1 mm away (``clknet_1_0_0_core_clk``, another
antenna diode on it), which gives the 1.74 ns slew at
``clkbuf_leaf_9_core_clk`` and the late mean insertion. The fix for a
later run is to place the roots and first levels by script after the tree
is built, on the pin's side of the sinks, in both outlines.

Reading of the base's placement and global route
================================================

While the reduced outline routed, the base's ``3_place.odb`` and
``5_1_grt.odb`` of this run were read for the cause of the congestion at
the hub's east side, which run r25 found had sent level-1 node 5's link
round through the south and west strips. Counts are of nets whose global
route guides cross a vertical line inside a channel.

.. code-block:: text

   cut                           nets   largest groups
   x = 850, channel A (y 449-516)  183   head buffers of ports 4 and 5: 50
                                         bank 3 read data: 24, bank 2: 22
                                         level-2 node 2: 18, bank 5 write side: 16
   x = 900, channel A              150   bank 2: 40, bank 3: 33, level-2 node 2: 20
   x = 1200, channel A             117   bank 2: 23, bank 3: 20, level-2 node 2: 16
   x = 850, channel B (y 932-999)  210   bank 4 read control: 45, bank 4 SRAM: 34,
                                         bank 3: 28, head buffer of port 8: 18

Three things stand out:

- The read ports of banks 2 and 3 both face channel A (bank 2 at R0 has
  ``dout1`` on its north edge, bank 3 at MX on its south edge), so their 64
  read-data nets run west along channel A into the hub's south-east
  corner, the same corner that level-1 node 5's link must enter.
- The hub's logic crowds its east face: the mean places of level-1 nodes 2
  to 4, level-2 node 1, level-3 node 0, the root and the head buffers of
  ports 4 to 9 all lie between x = 724 and 760 um, against the hub's east
  edge at 832 um, and the head buffers of ports 5 and 7 reach into channel
  A (to x = 1,424 and 1,391 um) past its soft blockage.
- Bank 4's read control, which the specification puts in the hub, is
  spread over the die at placement. Of its 644 cells, counted in squares
  of 200 um, about 100 stand in the hub, about 210 between x = 800 and
  1,000 um (the hub's east edge and the gap west of banks 3 and 4), about
  90 in the gap east of bank 4, and about 240 along the north edge from
  x = 0 to 2,370 um, 107 of them beside bank 7's read control at about
  (2,300, 1,420) um, its frame-end queues among them. 45 of its nets
  cross channel B's west end.

The likely cause of the spread, inferred from these figures and not
tested, is room: the flow places at a target density of
0.55, and the hub's own logic fills it to 62.5% of its rows
(``region_density.rpt``: 239,885 um2 of cells on 384,099 um2 of rows), so
global placement pushes what does not fit out of the hub into the gaps
beside banks 3 and 4, the channel mouths and the north strip (6,340 um2
of cells in region N). The gaps north and south of the hub belong to no
region, so the density report does not count what stands there.

Nothing of this was changed in r30. What it points to, for a later run
judged at global route: fewer cells in the hub (bank 4's read control,
head buffers and level-1 node given a place of their own beside bank 4,
as the east column's are in the east strip, which the specification's
unit table would then say), so that the hub's units stay west of its east
edge; and the centre column's read ports turned or moved so that not all
of them meet level-1 node 5's link in channel A.
