==========================================================
r54: make signoff of one commit, both outlines from the RTL
==========================================================

Why
===

No commit after ``ac055d8`` had run the whole make to the end of both
outlines in one go: the base's SIGNOFF PASS of run r52 stood on run r41's
routed database (commit ``1482be7``, restarted at the tree stage) with
the ECO stage of commit ``37700d6``, and the machine that held those
databases was replaced, so that nothing was left to restart from.

Run
===

``make signoff`` of commit ``3d5f78f`` in a clean clone, with
``SIGNOFF_ARGS=--record``, on 7 threads for each outline:

.. code-block:: sh

   make -k signoff-base FLOW_THREADS=7 SIGNOFF_ARGS=--record
   # started by a script once the base's 3_place.odb existed, beside the base:
   make -k signoff-reduced FLOW_THREADS=7 SIGNOFF_ARGS=--record

Nothing was carried over from an earlier run, no stage was restarted and
nothing was stopped from outside the make. The base ran from 21:47 to
02:24 (4 h 37 min, synthesis to its own checks), the reduced outline from
22:07 to 03:36 (5 h 29 min, from the base's placement to its own
checks). Commit ``3d5f78f`` differs from the flow of r41's
tree and route stages (commit ``f1fcbc9``) by the flow's session keeping
the shift mode's hold check on the downlink reset (run r44) and by the
ECO stage (runs r46 to r52).

The run reproduced r41's layouts up to the ECO stage as far as the
figures show: global route overflow 243 in the base and 392 in the
reduced outline (r41: 243 and 392), and the base's routed database read
setup +0.262 ns, hold +0.027 ns and 68 slew pins on the flow's extraction,
as r52 read r41's.

Base
====

.. code-block:: text

   first repeaters round    23 repeaters, 2 twins (clknet_6_14 377 um away,
                            clknet_1_1_0_core_clk 899 um away), spacing on
                            clknet_5_30_0, clknet_0_core_clk and clknet_5_7_0;
                            2 sessions (DRT-1231 on orbit[55]'s RESET_B in the
                            first, as in r52); antenna 4 -> 0 nets
   after it                 setup +0.171 ns, hold -0.080 ns (flow's extraction)
   timing round             39 drivers sized (15 pins left over 0.75 ns in its
                            session), 2 removal delay cells, antenna 9 -> 1 nets
                            (a second diode pass stopped on ODB-0269 and was
                            not kept)
   make's choice            taken: 0.236 0.000 0.048 12 against the router's
                            0.262 0.000 0.027 68 (setup WNS, TNS, hold WNS,
                            slew pins)
   last repeaters round     6 repeaters, a twin of the first twin (eco_twin_0_net,
                            0.85 ns, 225 um away); antenna 1 -> 0 nets
   make's choice            taken: 0.422 0.000 0.046 0

Sign-off (``signoff run --record`` in the make):

.. code-block:: text

   verdict                     SIGNOFF PASS fieldfare_hpf-base: 28 passed; not
                               applicable: lock, frozen, rebuilt, levels, faults,
                               record
   setup at ss / hold          +0.422 ns / +0.046 ns (ff, both modes)
   slew, capacitance, fanout   no pin over at ss, tt or ff, either mode
   antenna, DRC, LVS, routing  pass, 0 router violations
   clocks                      pass; port skew 0.424 ns at ss, clock slew 149 ps
                               at tt, skew 0.697 ns
   cells, cell area            42,027, 519,097 um2
   power, IR drop              110.3 mW, 0.34% (5.46 mV)
   core_clk mean arrival       3.881, 2.200, 1.450 ns at ss, tt, ff

Own checks (``scripts/own_checks base`` in the make):

.. code-block:: text

   scan_shift       pass
   xprop            pass
   floorplan        FAIL, 3 misses: utilization 42.3% for a target of 40% (window
                    -2/+2 points; cells 538,394 um2), region west built at 72.7%
                    of 197,265 um2 of rows, region hub at 70.4% of 384,099 um2
                    (budget 70%); east 68.5%; macros FIRM, in their slots
   clock_tree_slow  FAIL: core_clk skew 0.732 ns against 0.500 ns (port 12's
                    ingress to bank 4's read control); mean insertion 4.074 ns
                    against 4.200, clock-pin slew at most 0.718 ns against 0.750,
                    16 of 16 SRAM clock pins reached; dl_clk 1.539 ns, 0.264 ns
   clock_tree_fast  FAIL: core_clk skew 0.275 ns against 0.200 ns; mean
                    insertion 1.522 ns against 1.600, clock-pin slew 0.339 ns;
                    dl_clk 0.594 ns, 0.123 ns

The lock check is not applicable in the clone (no copy of the locked
limits beside it); ``signoff run --only lock`` in the main checkout is
run before each landing.

.. image:: r54-base-routed.png

Reduced outline
===============

Its detailed route differs from r41's: the routed database read setup
+0.110 ns, hold +0.032 ns and 111 slew pins on the flow's extraction
(r41's, as r52 read it: +0.139 ns, +0.031 ns, 116).

.. code-block:: text

   first repeaters round    36 repeaters, no twin (clknet_6_41's input net is
                            driven by a clkbuf_2 balance cell; clknet_1_0_0_core_clk's
                            twin would stand 1,033 um from its input net);
                            2 sessions (DRT-1231 on level-2 node 2's count[0]
                            RESET_B in the first); antenna 9 -> 3 -> 0 nets
   after it                 setup -0.723 ns, hold +0.052 ns (ECO session)
   timing round             68 drivers sized (55 pins left over 0.75 ns in its
                            session), antenna 2 -> 0 nets
   make's choice            taken: 0.105 0.000 0.056 58 against the router's
                            0.110 0.000 0.032 111
   last repeaters round     7 repeaters; not taken: -0.109 -0.148 0.054 53

Sign-off (``signoff run --record`` in the make):

.. code-block:: text

   verdict                     SIGNOFF OPEN fieldfare_hpf-reduced (not signed off):
                               28 passed; open: electrical
   setup at ss / hold          +0.105 ns / +0.055 ns (ff, both modes)
   slew pins at ss / tt / ff   58 / 16 / 7 (r52: 43 / 10 / 2); capacitance met
   worst                       place14609/A 2.187 ns at ss, on bank_read_data[136]
   frozen, equivalence,        pass; 0 router violations
     antenna, DRC, LVS
   clocks                      pass; port skew 0.541 ns at ss, clock slew 108 ps
                               at tt, skew 0.894 ns
   cells, cell area            41,863, 521,828 um2
   power, IR drop              110.8 mW, 0.34% (5.51 mV)
   core_clk mean arrival       3.859, 2.193, 1.445 ns at ss, tt, ff

Own checks (``scripts/own_checks reduced`` in the make):

.. code-block:: text

   scan_shift, xprop   pass
   pins_match          pass (west and east pins against r54's routed base)
   floorplan           FAIL, 3 misses: utilization 49.5% for a target of 47%
                       (cells 538,335 um2), west built at 72.8% of 193,808 um2,
                       hub at 71.2% of 384,099 um2 (budget 70%)
   clock_tree_slow     FAIL: core_clk skew 0.938 ns against 0.500 (port 3's
                       ingress to level-1 node 5's link), clock-pin slew 1.072 ns
                       on 32 pins (worst clock_balance_615830/A); mean insertion
                       4.052 ns met
   clock_tree_fast     FAIL: skew 0.335 ns against 0.200; mean insertion 1.517 ns
                       and clock-pin slew 0.548 ns met

The worst slew pin's net, ``bank_read_data[136]`` (an SRAM read-data
buffer, a buf_4, to one register and a buf_2, 520 um between the pins),
ran 575 um in the router's database. None of its cells was new, resized
or moved by the first repeaters round, yet that round's route left it
at 2,741 um (met1 308, met2 884, met3 1,307, met4 242), with guides of
3,450 um, and four antenna diodes; the timing round sized its driver to
buf_12 and routed it again at 2,754 um, 1,860 um of them on met1 and met2.
So the incremental global route of a round gives new guides to nets that
the round did not touch, and the detours come with those guides, not
from the detailed router. Where that happens is not yet known; it is the
next thing to read in the reduced outline's ECO stage.

Correction (read in run r56): the round did touch that net. It had an
antenna violation in the router's database, took the four diodes in the
first round's antenna pass, and so lost its wire; the incremental global
route of that pass gave it the new guides. Nets that a round does not
touch keep their wires and guides (record ``r56-eco-kept-guides.rst``).


Seen on the way
===============

The ECO rounds' incremental global routes ask for a congestion report
(``-congestion_report_file``), but the router wrote each one into the
clone's root under an unreadable name of five bytes, not under the name
given. Each of the five holds one item, a gcell of capacity 0 crossed by
one net (``eco_repeater_16_net`` in the base's rounds,
``g_bank[4].u_pair_arbiter.grant[0]`` in the reduced outline's): the
macro-edge residue that the main route also keeps. The files are not
read by the flow.

The ECO sessions print their own setup reading at their start, on the
same database and extraction as make's summary, and the two differ in
the reduced outline: the last repeaters round read -1.006 ns on the
timing round's database, which make's summary read at +0.105 ns
(sign-off: +0.105 ns). The sessions leave ``scan_en`` and ``test_mode``
free, as the flow does, and the summary does not; whether that is the
whole difference has not been read.
