==============================================================
r46: slew sizing and antenna diodes in the ECO round
==============================================================

Cause
=====

Run r45's base kept 68 pins over the 0.75 ns slew limit at ss and 3 at tt;
run r44's reduced outline 115, 30 and 3, one capacitance pin and 7 antenna
nets. In the ECO round's own session (r41's routed base with its
extraction, both corners loaded) sta counts exactly sign-off's 68 pins, so
the round can see the misses it is meant to mend. Most of them are just
over the limit, at drivers that one more drive strength brings under it on
the same wire: bank 6's write data ``din0[20]`` read 1.439 ns from a
``mux2_2`` 551 um away, and a ``mux2_4`` there reads 0.67 ns on the same
extraction. The route stage repairs slew on global-route parasitics, whose
capacitance reads 10 to 35% under the extraction on those nets (r39).

Changes
=======

- ``flow/slew_sizing.tcl`` (commits ``fa131a9``, ``a185c61``): in the ECO
  round, ahead of its timing repair, each driver of a net with a pin over
  0.68 ns at any loaded corner goes one drive strength up, three passes, on
  the extracted wires. Clock nets, macros' pins and drivers at their
  cell's largest size are left and counted. The round's setup and hold
  repair and its route of the changed nets follow as before.
- ``flow/eco_antenna.tcl`` (commits ``80f09e5`` to ``59c1c3e``): when the
  round's route leaves antenna nets, each violating pin gets a
  ``diode_2`` at the nearest free place in rows of its site, outside the
  macros' halos, within four rows and 80 sites; the diodes are legalized
  with every other cell locked, and only their nets are routed again, at
  most three passes. Each pass that closes writes the database; a round
  that has written its database counts as closed when the stage's time
  limit (now 60 minutes) stops a later pass (``c673b1a``).
- A cell whose pin has no access point moves to the nearest free place
  within 40 sites in its row, or is mirrored in place when there is none
  (``fa131a9``, ``fb99291``).
- ``make`` takes the round's database on its slew count too: fewer or as
  many slew pins, total setup slack no lower, worst setup and hold within
  10 ps of the router's or met with room (50 and 20 ps). On made-up
  figures against the router's ``0.262 0.000 0.027 68``, the rule took
  ``0.261 0.000 0.052 41`` and ``0.100 0.000 0.052 41`` and kept the
  router's database for ``0.261 0.000 0.052 70`` (more slew pins),
  ``0.261 0.000 0.010 41`` (hold) and ``0.040 0.000 0.052 41`` (setup).

Starts that did not stand
=========================

- At ``fa131a9`` the reduced round stopped at once: the reduced database,
  read from the frozen netlist, escapes the hierarchy's slashes, and the
  sizing found no cell for a pin (fixed in ``a185c61``).
- The first antenna repair called ``repair_antennas``, which in the round's
  session is the route stage's wrapper: it judged the global routes (95
  violations, 89 diodes, where the extracted layout had 2 antenna nets),
  then repaired slew and timing again and stopped with ``RSZ-0074``.
  Replaced by the targeted diodes.
- At ``80f09e5`` the base closed with 2 antenna nets before its one diode
  pass and 1 after; sign-off then failed placement, since the fill went
  over the first diode (``FILLER_22_1822`` and two more), and antenna on
  the net left (``g_bank[5].u_bank_ram/net10249`` on met3, ratio 5111.08
  against 4199.48). On r44's reduced final layout, in a session of its
  own, the same diodes without their legalization gave the same overlaps
  under fill, and with it none, with 0 um of displacement. Its sign-off
  read 41 slew pins at ss and none at tt (``signoff run`` in make at
  ``80f09e5``: SIGNOFF FAIL, 25 passed; failed: placement, antenna).
- At ``c673b1a`` the reduced round was stopped for the legalization fix;
  at ``80f09e5`` its round had been stopped by the 45-minute limit in its
  diodes' route, after its main route had closed.

Run
===

Run r41's layouts in their clones, each outline's ECO stage again (the
router's database and everything before it as r41 left them), 3 threads
each, ``make -k signoff-base`` at ``60ea9c2`` and ``make -k
signoff-reduced`` at ``59c1c3e`` with ``SIGNOFF_ARGS=--record``. The two
commits differ only in the number of diodes a pin: at ``59c1c3e`` one a
pass, at ``60ea9c2`` as many as the ratio asks for. The reduced outline
needed one pass of single diodes; the base's first start with single
diodes kept one net after two passes, and its round was started again at
``60ea9c2``. The tree and route stages of ``60ea9c2`` differ from r41's
only by the twin and slew margin of runs r47 and r48, which this run did
not use and which were taken out afterwards (``b19dad1``), so the flow of
the later commits builds these layouts.

.. code-block:: text

   base (60ea9c2)
   before: setup 0.262 ns, hold 0.027 ns
   [INFO FLW-0980] slew sizing pass 1: 153 pins over 0.68 ns, 40 drivers sized up; left: 3 on clock nets, 0 at a port or macro, 12 at their largest size
   [INFO FLW-0980] slew sizing pass 3: 53 pins over 0.68 ns, 0 drivers sized up; left: 3 on clock nets, 0 at a port or macro, 17 at their largest size
   [INFO FLW-0981] slew sizing: 40 cells sized, 44 pins left over the 0.75 ns limit on the extracted wires
   [INFO FLW-0963] ECO: u_timing_unit/orbit\[55\]$_DFFE_PN0P_ moved 0.46 um for an access point
   [INFO FLW-0961] ECO: 151 cells new or resized, 115 nets routed again
   [INFO FLW-0984] ECO: antenna pass 1, 2 nets with diodes, antenna nets 2 before and 0 after    (8 and 2 diodes)
   took the ECO round's database: setup WNS, TNS, hold WNS, slew pins 0.262 0.000 0.027 68 before, 0.260 0.000 0.052 41 after

   reduced (59c1c3e)
   before: setup -0.136 ns, hold -0.020 ns
   [INFO FLW-0981] slew sizing: 73 cells sized, 65 pins left over the 0.75 ns limit on the extracted wires
   [INFO FLW-0961] ECO: 187 cells new or resized, 211 nets routed again
   [INFO FLW-0984] ECO: antenna pass 1, 5 nets with diodes, antenna nets 5 before and 0 after
   took the ECO round's database: setup WNS, TNS, hold WNS, slew pins 0.139 0.000 0.031 116 before, 0.114 0.000 0.050 62 after

.. code-block:: text

                                       r45 base        r46 base         r44 reduced     r46 reduced
   sign-off setup at ss                +0.261 ns       +0.260 ns        +0.133 ns       +0.114 ns
   sign-off hold (worst, any mode)     +0.051 ns       +0.042 ns        +0.041 ns       +0.043 ns
   slew pins at ss / tt / ff           68 / 3 / 0      41 / 0 / 0       115 / 30 / 3    62 / 22 / 3
   worst slew pin at ss                1.439 ns        1.018 ns         2.287 ns        1.725 ns
   capacitance pins                    0               0                1               0
   antenna nets                        0               0                7               0
   placement, DRC, LVS, routing        pass            pass             pass            pass
   clocks (sign-off)                   pass            pass             pass            pass
   cells, cell area                    41,880          41,890           41,782          41,787
                                       517,295 um2     517,530 um2      520,384 um2     520,767 um2
   power, IR drop (VDD)                110.1 mW 0.34%  110.1 mW 0.34%   110.8 mW 0.34%  110.8 mW 0.34%
   own checks                          as r41          skew 1.110/0.411 ns, clock-pin slew 1.018 ns on 28 pins,
                                                       mean insertion 4.025/1.507 ns; west 72.6%, hub 70.4%,
                                                       utilization 42.2% (base); reduced as r44: skew
                                                       1.001/0.395 ns, 32 clock pins at 1.027 ns, west 72.8%,
                                                       hub 71.1%, utilization 49.4%; scan shift, four-state
                                                       simulation and the pin comparison pass

.. code-block:: text

   base, make at 60ea9c2:
   OPEN  electrical   17 of 19 items passed: slew 41 pins at ss (worst clkbuf_leaf_572_core_clk_regs/A 1.018 ns)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 27 passed; open: electrical

   reduced, make at 59c1c3e:
   FAIL  antenna      1 of 2 items passed: nothing fails under the pending row fieldfare_hpf-reduced:antenna: remove the row
   SIGNOFF FAIL fieldfare_hpf-reduced (not signed off): 27 passed; failed: antenna; open: electrical

   reduced, signoff run --record on the same database at 5fd6cbb (that row removed):
   OPEN  electrical   13 of 19 items passed
   SIGNOFF OPEN fieldfare_hpf-reduced (not signed off): 28 passed; open: electrical

What is left
============

The base's 41 slew pins at ss: 16 on the register tree's
``clknet_6_14__leaf_core_clk_regs`` (0.95 to 1.02 ns, the leaf buffers of
a level-6 buffer whose load centre lies on bank 0), 12 more on clock nets,
which the sizing leaves alone: 11 on the macro tree's
``clknet_1_1_0_core_clk`` (its ``clkbuf_16`` driver's output, a leaf
buffer, five balance cells, a dummy load and three route-stage diodes, 0.75
to 0.79 ns) and the input of a twin of ``clkbuf_6_60`` on
``clknet_5_30_0`` (0.76 ns); and 13 on
data nets whose driver is at its largest size: bank 6's write data
``din0[11]`` (0.89 ns) and ``din0[7]`` and two repeaters in front of bank
6, the ``buf_16`` repeater ``g_level1[5].g_link.u_link/wire15984`` 1,219 um
from the one before it (0.81 ns), two output-port buffers each at the end
of a ``buf_16`` repeater (0.77 ns), and
bank 1's read address behind an ``o211a_4`` (six pins at 0.76 ns, two of
them diodes). In the reduced outline the worst is
a select net of level-1 node 5's link into three multiplexers (1.725 ns)
and two nets that carry 3 and 11 of the route stage's diodes (1.31 to
1.32 ns). Run r48 took the route stage's repeaters to a 30% margin.

The round's reroutes can move slew the other way too: in run r47's base
the round left 149 slew pins against the router's 116, and make kept the
router's database.
