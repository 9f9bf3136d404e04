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
synthesis to its own checks), the reduced outline from 20:01. The
reduced outline was in its ECO stage's timing round when this record was
written (00:53); its figures below stop there. The clone's
``runs/signoff.csv`` is not carried into the repository, which keeps run
r54's rows for both outlines (r59's base rows differ from them only in
setup slack, hold slack and wire length, as below).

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
input net, one without a free place), as r54's. The timing round was
running at 00:53; nothing after it was read for this record.

Reading
=======

A clean checkout of the head's flow gives the base's SIGNOFF PASS again
on another machine. The stages up to detailed routing repeat r54 figure
for figure; the ECO stage's timing round does not (its second antenna
pass closed here and stopped on ODB-0269 in r54), and the final setup
slack differs by 5 ps. So the ECO stage is not bit-for-bit repeatable
between machines, although each round is run with a pinned thread count.
Why the second antenna pass behaved differently was not read.
