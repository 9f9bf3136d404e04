===================================================================
r59: make signoff of the head's flow, on a replaced machine
===================================================================

Why
===

After trial r58 the ECO stage was taken back to commit ``3d5f78f``'s
(commit ``3789d33``). Run r54 is ``3d5f78f``'s ``make signoff``; r59
runs the same make on ``3789d33``, whose ``flow/``, ``rtl/``,
``constraints/``, ``scripts/``, ``tb/`` and ``Makefile`` equal
``3d5f78f``'s, on a machine that replaced r54's, with nothing carried
over, to show that a clean checkout of the head gives r54's verdict.

Run
===

``make signoff`` of commit ``3789d33`` in a clean clone, with
``SIGNOFF_ARGS=--record``, on 7 threads for each outline, as r54:

.. code-block:: sh

   make -k signoff-base FLOW_THREADS=7 SIGNOFF_ARGS=--record
   # started by a script once the base's 3_place.odb existed, beside the base:
   make -k signoff-reduced FLOW_THREADS=7 SIGNOFF_ARGS=--record

The base ran from 19:38 on 2026-12-28 to 00:44 the next day (5 h 6 min,
synthesis to its own checks), the reduced outline from 20:01 and, after
a restart of its ECO stage (below), to 05:44 on 2026-12-29. The clone's
``runs/signoff.csv`` is not carried into the repository, which keeps run
r54's rows for both outlines (r59's rows differ from them in setup
slack, hold slack and wire length, and in the reduced outline's cell
area and power, as below).

Base
====

Up to the router's database the run repeats r54: global route overflow
243 (r54: 243), 0 router violations, and setup +0.262 ns, hold +0.027 ns
and 68 slew pins on the flow's extraction (r54: the same). The ECO stage
then differs slightly from r54's:

.. code-block:: text

   first repeaters round    23 repeaters, 2 twins (clknet_6_14 377 um away,
                            clknet_1_1_0_core_clk 899 um away); antenna 4 -> 0
                            nets; closed in its second session (r54: the same)
   timing round             39 drivers sized (15 pins left over 0.75 ns in its
                            session); antenna 9 -> 1 -> 0 nets in two passes
                            (r54: the second pass stopped on ODB-0269 and was
                            not kept)
   make's choice            taken: 0.242 0.000 0.048 12 against the router's
                            0.262 0.000 0.027 68 (r54: 0.236 0.000 0.048 12)
   last repeaters round     6 repeaters, a twin of the first twin (eco_twin_0_net,
                            0.850 ns, 225 um away)
   make's choice            taken: 0.417 0.000 0.045 0 (r54: 0.422 0.000 0.046 0)

Summaries are setup WNS, TNS, hold WNS (ns) and slew pins over the limit
on the flow's extraction at ss.

Sign-off (``signoff run --record`` in the make):

.. code-block:: text

   verdict                     SIGNOFF PASS fieldfare_hpf-base: 28 passed; not
                               applicable: lock, frozen, rebuilt, levels, faults,
                               record
   setup at ss / hold          +0.417 ns / +0.045 ns (ff, both modes)
                               (r54: +0.422 / +0.046)
   slew, capacitance, fanout   no pin over at ss, tt or ff, either mode; worst slew
                               g_bank[3] addr0[1] 0.650 ns at ss
   antenna, DRC, LVS, routing  pass, 0 router violations
   clocks                      pass; port skew 0.386 ns at ss (func), 0.424 ns
                               (shift), clock slew 149.1 ps at tt
   cells, cell area            42,027, 519,097 um2 (r54: the same)
   power, IR drop              110.3 mW, 0.34% (5.46 mV) (r54: the same)
   wire length                 2,389,168 um (r54: 2,389,120 um)

Own checks (``scripts/own_checks base`` in the make), the same figures
as r54's:

.. code-block:: text

   scan_shift       pass
   xprop            pass
   floorplan        FAIL, 3 misses: utilization 42.3% for a target of 40%
                    (cells 538,394 um2), region west built at 72.7% of
                    197,265 um2 of rows, region hub at 70.4% of 384,099 um2
                    (budget 70%); east 68.5%
   clock_tree_slow  FAIL: core_clk skew 0.732 ns against 0.500 ns (port 12's
                    ingress to bank 4's read control); mean insertion 4.074 ns,
                    clock-pin slew at most 0.718 ns
   clock_tree_fast  FAIL: core_clk skew 0.275 ns against 0.200 ns; mean
                    insertion 1.522 ns, clock-pin slew 0.339 ns

The lock check is not applicable in the clone (no copy of the locked
limits beside it); ``signoff run --only lock`` in the main checkout
passes.

.. image:: r59-base-routed.png

Reduced outline
===============

Global route overflow 392 (r54: 392), 0 router violations. First
repeaters round: 36 repeaters, no twin (two twins without room on their
input net, one without a free place), as r54's. The session that ran the
make ended at about 01:00 on 2026-12-29, in the extraction after the
timing round, and the make stopped with it. On the same machine, the
make was started again in the same clone at 02:12 (``make -k
signoff-reduced FLOW_THREADS=7 SIGNOFF_ARGS=--record``). Its ECO stage
starts from the router's database, so the stage ran again from its
first extraction and no earlier stage was redone.

The ECO stage of the second attempt:

.. code-block:: text

   first repeaters round    36 repeaters, no twin (clkbuf_6_41__f's input net has
                            no clock buffer of drive 8 or 16 as driver;
                            clkbuf_1_0_0_core_clk 1,033 um from its input net);
                            DRT-1231 on level-2 node 2's count[0] RESET_B in the
                            first session; the second session (02:23 to 03:23)
                            was stopped by the round's 3,600 s limit in its
                            second antenna pass, and the database written after
                            the first pass (2 antenna nets left by OpenROAD's
                            check) was taken
   timing round             67 drivers sized (58 pins left over 0.75 ns in its
                            session); antenna 4 -> 1 -> 1 nets in two passes
                            (net12350 left); its session (03:24 to 04:24) was
                            stopped by the limit while routing its third pass's
                            diodes, and the database written after the second
                            pass was taken
   make's choice            taken: 0.106 0.000 0.060 65 against the router's
                            0.110 0.000 0.032 111 (r54: 0.105 0.000 0.056 58)
   last repeaters round     not taken: -3.230 -231.044 0.058 49

Sign-off (``signoff run --record`` in the make):

.. code-block:: text

   verdict                     SIGNOFF FAIL fieldfare_hpf-reduced (not signed
                               off): 27 passed; failed: antenna; open: electrical
   antenna                     net12350 on met2 at place12348/A, ratio 609.04
                               against at most 400 (r54: pass)
   slew pins at ss / tt / ff   65 / 18 / 10 (r54: 58 / 16 / 7); worst
                               place13736/A 2.17 ns at ss; capacitance met
   setup at ss / hold          +0.106 ns / +0.055 ns (r54: +0.105 / +0.055)
   frozen, equivalence, DRC,   pass; 0 router violations
     LVS, routing
   clocks                      pass; port skew 0.545 ns at ss, clock slew
                               107.7 ps at tt, skew 0.900 ns
   cells, cell area            41,864, 521,827 um2 (r54: 41,863, 521,828 um2)
   power, IR drop              110.8 mW, 0.34% (5.51 mV)
   wire length                 2,444,837 um

Own checks (``scripts/own_checks reduced`` in the make): scan shift,
four-state simulation and the pin comparison with r59's routed base
pass; the floorplan check misses utilization (49.5% against 47% +- 2),
the west strip (72.8% built) and the hub (71.2%); the clock-tree check
misses the skew (0.945 ns at ss, 0.338 ns at ff) and the clock-pin slew
at ss (1.072 ns on 32 pins, worst ``clock_balance_615830/A``), as in
r54.

The antenna failure comes from the ECO stage's time limit.
``flow/eco_round.sh`` counts a round that the limit stopped as closed
with the last database that it wrote, and make's choice between
databases compares setup, hold and slew pins only. So a database whose
antenna pass had not finished reached sign-off. In r54 the same round
finished its antenna passes (2 nets, then 0) within the limit. The first
attempt of this run was stopped at another point: its first round's
second session also ended at the limit (22:59 to 23:59 on 2026-12-28),
but the database it took had been written at 23:49 with an antenna
report of 19,540 bytes, against 917 bytes (2 nets) in the second
attempt, and its timing round read 48 pins over 0.75 ns at its start
against 58. How far a session gets before the limit depends on the
machine's load (the first attempt ran beside the base, the second beside
a CI run and short probes), so the reduced outline's ECO stage does not
repeat from one run to the next even on one machine.

.. image:: r59-reduced-routed.png


Slew misses of the reduced outline, read on r59's databases
===========================================================

``scripts/reports/slew_nets.tcl`` lists the nets that have a pin over
the limit at ss on a database and its extraction, with their routed
length on each layer. On the router's database (``5_3_fillcell.odb``
with the ECO stage's first extraction) it lists 38 nets and 111 pins.
Most are pair-arbiter write-data nets driven by ``mux2_2`` cells, of 420
to 660 um, which the timing round sizes. The others are nets behind
repeaters that run 1,000 to 1,170 um on met1 (``net10560``: 1,143 of
1,154 um on met1), ``net15556`` (1,971 um for a 547 um box, in the hub),
and four clock nets. On the timing round's database of the first attempt
(commit ``3789d33``'s flow, which is r54's), with the extraction made
after it, 13 nets carry 62 pins:

.. code-block:: text

   net                              slew     pins   wire     of it met1  box   in the router's database
   bank_read_data[136]              2.83 ns  7/7    2,693 um   315 um    524   567 um, 0.75 ns or less
   eco_repeater_30_net              2.65     3/4    3,145      895       569   (new in the first round)
   g_bank[3].read_address[4]        1.78     2/2    2,746      844       481   1,069 um
   net12350                         1.55     8/8    3,090      916       728   1,034 um
   net15556                         1.25     6/7    1,968    1,064       549   1,971 um, 1.33 ns
   clknet_1_0_0_core_clk            1.07    13/14   2,269      592     1,589   2,082 um, 4 of met1, 0.79 ns
   clknet_6_41__leaf_core_clk_regs  1.04     5/5    2,896      452     2,002   2,842 um, 1 of met1, 1.01 ns
   clknet_6_10__leaf_core_clk_regs  0.91     8/8    2,385        0       606   the same, 0.89 ns
   eco_repeater_7_net               0.87     1/2    1,558    1,082       457   (new)
   eco_repeater_20_net              0.86     1/2    1,334      446       433   (new)
   clknet_3_5_0_core_clk_regs       0.84     6/7    2,460    1,764     1,938   2,435 um, 1,711 of met1, 0.89 ns
   eco_repeater_16_net              0.84     1/2    1,249      813       433   (new)
   net10560                         0.76     1/2    1,154    1,143     1,143   the same, 0.87 ns

(slew: worst pin at ss on the flow's extraction; pins: over the limit /
on the net; box: half perimeter of the pins' box, um.)

What the figures show:

- Data nets that the ECO rounds routed again ran four to five times
  their pins' box, many of them on met1 and met2: the detours that run
  r56 traced to the rounds' incremental global routes. The repeaters'
  own new nets did the same.
- Four clock nets carry 32 of the 62 pins. The macro tree's
  ``clkbuf_1_0_0_core_clk`` stands beside the root at (1,573, 962) um,
  and its 13 loads lie between x 468 and 768 um; in the base it stands
  at x 1,055 um. In the reduced outline the builder gave the macro tree's
  root this one buffer below it, at the root's x, and the tree stage's
  trunk step (``flow/clock_roots.tcl``), which takes the root and the
  chain of single buffers below it to the north channel, moved it 586 um
  north with the root (tree stage log, FLW-0935); in the base the root
  drives two buffers and nothing moved. Its net read 0.79 ns in the router's database and
  1.07 ns after the first round had routed it again at twice the
  spacing, with 592 um of met1. ``clkbuf_6_41__f_core_clk_regs`` drives
  leaf buffers at x 830, 1,742 and 2,348 um (the tree stage moves leaf
  buffers to their registers and leaves this one where the builder put
  it, since the centre of its loads lies on a macro): 2.8 mm on met3 and
  met4, over the limit already in the router's database, as is
  ``clknet_6_10``, 2,385 um on met3 and met4 for a 606 um box.
- ``clknet_3_5_0_core_clk_regs`` ran 1,711 um on met1 in the router's
  database. In the global route's database (``5_1_grt.odb``) its guides
  lie on met3 and met4. The detailed route stage's antenna repair gave
  it a diode (``ANTENNA_2426``) and routed it again, and its guides then
  ran on met1 along channel B, from x 876 to 2,304 um at y 931 to
  938 um.

A probe (``runs/r59-incremental-route-probe.tcl``, kept beside this
record) connects one diode to a net inside an incremental global route
with the flow's settings (clock nets on met3 and met4) and prints the
net's guides before and after. Lengths are the sum of the longer sides
of the guide boxes on a layer, in um:

.. code-block:: text

   database                          net                      met1 before  after
   reduced, router's (5_3_fillcell)  clknet_1_0_0_core_clk    72           758
                                     clknet_6_10__leaf_...    48           144
   reduced, global route's (5_1_grt) clknet_1_0_0_core_clk    72            78
                                     clknet_3_5_0_core_clk... 30            36
   base, router's                    clknet_0_core_clk        18           282
                                     clknet_1_0_0_core_clk    78           143
   base, global route's              clknet_0_core_clk        18            18
                                     clknet_1_0_0_core_clk    78            84

So an incremental global route that starts from a routed database does
not hold clock nets to met3 and met4, while one on the global route's
database does. That holds for the antenna repair of the detailed route
stage and for every ECO round. Why the router behaves so was not read,
since its source is not on the machine. The same probe found no detour
for the single data nets that it touched (``bank_read_data[136]``:
met3 guides of 420 um after), so the data nets' detours in the ECO
rounds come with the many nets that a round routes at once, which this
probe does not repeat.

Reading
=======

A clean checkout of the head's flow gives the base's SIGNOFF PASS again
on another machine. The stages up to detailed routing repeat r54 figure
for figure in both outlines; the ECO stage does not. In the base its
timing round's second antenna pass closed here and stopped on ODB-0269
in r54, and the final setup slack differs by 5 ps (why the pass behaved
differently was not read). In the reduced outline the rounds' 3,600 s
limit stopped two sessions at points that depend on the machine's load,
and one of them left an antenna violation that sign-off fails. So the
head's ``make signoff`` does not give the same reduced outline twice:
r54's was SIGNOFF OPEN on electrical, r59's SIGNOFF FAIL on antenna and
OPEN on electrical.
