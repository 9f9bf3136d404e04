==========================================================
r33: make signoff of the release commit, both outlines
==========================================================

``make signoff`` of commit ``562e157`` in a clean clone, with
``SIGNOFF_ARGS=--record``, on 7 threads for each outline, driven as in
runs r26 and r30:

.. code-block:: sh

   make -k signoff-base FLOW_THREADS=7 SIGNOFF_ARGS=--record
   # started once the base's 3_place.odb existed, beside the base:
   make -k signoff-reduced FLOW_THREADS=7 SIGNOFF_ARGS=--record

Nothing was carried over from an earlier run, no stage was restarted and
nothing was stopped from outside the make. The base took 1 h 39 min and the reduced
outline 2 h 21 min from the base's placement. Commit ``562e157`` differs
from r30's ``5480848`` in the flow by the clock trunk in the north channel
(``flow/clock_roots.tcl``) and by the ECO round's bounds and retry
(``flow/eco.tcl``, ``flow/flow.mk``), both from run r32.

Base
====

Nothing in the base moved: its tree-stage database is byte for byte r30's,
its ECO round gave r30's figures, and its hand-off views differ from r30's
only in the dates inside the SPEF headers and the GDS.

.. code-block:: text

   took the ECO round's database: setup WNS, TNS, hold WNS
     -9.277 -55.073 -0.019 before, -1.001 -19.082 0.053 after
   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 25 passed; open: antenna, slack, electrical

Setup -1.0008 ns at ss on 49 endpoints (level-1 node 5's loop), 175 slew
and 5 capacitance pins at ss, 5 antenna nets, hold +0.053 ns. Own checks:
scan shift, four-state simulation and floorplan pass, the clock tree
misses skew at both corners (1.443 and 0.545 ns) and clock-pin slew at ss
(0.962 ns on 10 pins).

Reduced
=======

.. code-block:: text

                                   r30              r33
   placed density west/east/hub    63.1/61.6/63.0%  63.1/61.6/63.0%
   clock balance, last pass (ss,   3.741 to 4.693   3.595 to 4.210 ns
     placement parasitics)
   global route overflow           408              361
   detailed route and one          1 h 51 min       1 h 34 min
     antenna round                 + 37 min
   antenna nets after the round    19               12
   ECO round                       stopped (DRT-1231) closed in one session

The trunk went where run r32 put it, and the tree stage gave r32's
figures to the digit. The route stage's repair left hold at -0.48 ns on
global-route parasitics, as in r32. The ECO round met no pin without an
access point this time. It found setup at -0.593 ns and hold at -0.045 ns
on its extraction, resized 14 cells, put in 36 hold buffers and routed
133 nets again, down to no violation (302 after the router's first
iteration):

.. code-block:: text

   took the ECO round's database: setup WNS, TNS, hold WNS
     -0.593 -1.212 -0.045 before, 0.007 0.000 0.047 after

.. image:: r33-reduced-routed.png

Sign-off of the reduced outline:

.. code-block:: text

   PASS  frozen       8,625 cells added, 106 removed, 642 resized; logic kept
   PASS  setup and hold   setup +0.007 ns at ss, +3.32 at tt, +3.98 at ff;
                          hold +0.017 ns (ff, shift), +0.047 ns (ff, func)
   FAIL  clocks       slew at tt 265 ps (at most 150) on 2 of 8,439 pins,
                      g_level1[5].u_node/head_word[1]'s clock pin;
                      port_skew/shift/ss 1.231 ns (at most 1.2), bank 6's pair arbiter
                      odd_last at 5.37 ns against a mean of 4.139, 7 of 2,787 over
   OPEN  electrical   slew at ss 284 pins (worst bank 4's din0[12] 2.934 ns), tt 93, ff 40;
                      capacitance at ss 1 pin (place10397/X 467 fF)
   OPEN  antenna      16 nets, worst bank 4's write address at addr0[2] on met4
                      (ratio 8,409 against 6,956)
   FAIL  slack        nothing fails under the pending row fieldfare_hpf:slack: remove the row
   PASS  drc, lvs, routing, equiv, rtl, crossings, power, ir, gatesim, goals and the rest
   SIGNOFF FAIL fieldfare_hpf-reduced (not signed off): 25 passed; failed: slack, clocks;
     open: antenna, electrical

Setup and hold are met, so the ``slack`` row of ``signoff/pending``, which
covered both outlines, no longer held for the reduced one; it now names
the base alone. The clocks check has no row, so it failed. The two items
are small (two clock pins at tt, and the shift mode's port skew 31 ps over
its bound), but they are real. Functional port skew passes (r30: 0.865 ns
against 0.5). Figures: 40,270 placed cells, 503,789 um2 of cells, 2.417 m
of wire, 108.9 mW, static drop 0.34% (5.48 mV).

Own checks:

.. code-block:: text

   scan_shift pass    xprop pass    pins_match pass (base and reduced routed databases)
   floorplan  MISS    west region built at 70.3% against 70% (placed at 63.1%)
   clock_tree MISS    slow: skew 1.680 ns (0.5), mean insertion 4.346 ns (4.2),
                            clock-pin slew 1.790 ns on 32 pins (0.75)
                      fast: skew 0.576 ns (0.2), mean insertion 1.616 ns (1.6),
                            slew 0.860 ns on 3 pins
   dl_clk passes at both corners

The trunk took the reduced skew from 2.024 to 1.680 ns at ss and the mean
insertion from 4.509 to 4.346 ns, but not to the targets. The latest
registers (5.64 ns at ss) are bank 6's write side under
``clkbuf_leaf_446_core_clk_regs`` at (1,570, 1,050) um. The level-1 buffer
above it, ``clkbuf_6_38__f_core_clk_regs``, stands where the builder put
it, at (850, 552) um. ``flow/clock_buffers.tcl`` left it there because the
centre of its loads lies on bank 3 (FLW-0951), and at the end of the tree
stage it drives five cells. That leaves 1.2 mm of wire to this leaf, with
antenna diodes on it, and its 1.79 ns of slew at ss makes the leaf late.
A buffer whose loads lie on both sides of a macro needs a buffer for each
side, which neither the builder nor our scripts put in.

Sign-off with the new pending rows
==================================

With ``signoff/pending`` narrowed (the slack row for the base only) and
given a row for the reduced outline's clocks and one for the own
floorplan check, ``signoff run`` was run again on this run's databases
with its own ``--out`` folders:

.. code-block:: text

   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 26 passed; open: antenna, slack, electrical
   SIGNOFF OPEN fieldfare_hpf-reduced (not signed off): 27 passed; open: antenna, clocks, electrical

Each has one check more than in the make (25 and 26 would pass there
with the new rows): without ``--record`` the ``record`` check compares
the figures with ``runs/signoff.csv`` and passes, where the make's run
wrote them and did not compare.

What failed or went unchecked
=============================

- The ECO round's retry was not exercised here, since no pin stopped the
  route. This commit retries in the same session, which run r32 showed
  does not work. A form that runs each retry in a new session was tried
  on r30's database in run r32 and is not part of this commit.
- ``make -k`` ended with exit 2 in both halves, because the own checks
  failed where listed above.
