==========================================================
r44 and r45: the downlink reset's shift-mode hold in the flow
==========================================================

Cause
=====

Run r41's reduced outline missed hold in the shift mode by 12 ps at tt and
25 ps at ff, on one path: ``dl_rst_n`` into the downlink receiver's reset
synchronizer (``u_downlink_rx/u_downlink_reset_sync.first_stage``). In the
shift mode that reset is a port timed by the tester, so the shift SDC keeps
its hold check; the functional SDC lists the synchronizer's first stage
among the crossings with no hold check. The flow repairs on the functional
SDC with scan_en and test_mode left free, so that the shift mode's paths
are repaired too, and with that false path it never saw this one. The base
of r41 had the slack; the reduced outline's placement did not.

Commit ``35dfa21`` keeps the hold check on that first stage in the flow's
session only (sign-off reads the functional SDC without the flow's switch,
so the functional mode keeps its false path), and makes the ECO stage
depend on the functional SDC.

Run
===

r41's reduced outline in its clone, its ECO stage run again at ``35dfa21``
(the router's database and everything before it as r41 left them), 7
threads, ``make -k signoff-reduced``, 40 minutes.

.. code-block:: text

   before: setup -0.136 ns, hold -0.020 ns          (the ECO session's own figures; r41's read hold 0.031)
   [INFO FLW-0961] ECO: 114 cells new or resized, 16 nets routed again
   took the ECO round's database: setup WNS, TNS, hold WNS 0.139 0.000 0.031 before, 0.133 0.000 0.051 after

.. code-block:: text

                                       r41 (reduced)     r44 (reduced)
   sign-off setup at ss                +0.133 ns         +0.133 ns
   sign-off hold (worst, any mode)     -0.025 ns         +0.041 ns
   slack check                         2 items missed    met (the open-items row for it named no
                                                         failure and is removed)
   antenna nets                        7                 7
   slew pins at ss / tt / ff           115 / 30 / 3      115 / 30 / 3
   capacitance pins                    1                 1 (port 5's head-buffer _197_/Y, 68.33 fF)
   cells, cell area                    41,781, 520,374   41,782, 520,384 um2
   power, IR drop                      110.8 mW, 0.34%   110.8 mW, 0.34%
   own checks                          as r41: skew 1.000 / 0.394 ns, clock-pin slew 1.027 ns on 32 pins,
                                       west 72.8% and hub 71.1% built, utilization 49.4%; scan shift,
                                       four-state simulation and the pin comparison pass

.. code-block:: text

   SIGNOFF FAIL fieldfare_hpf-reduced (not signed off): 26 passed; failed: slack; open: antenna, electrical

The one failure was the open-items row for the miss that this run
repaired. ``signoff run ... --record`` on the same database at commit
``4750a86``, which removes that row:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   11 of 19 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fieldfare_hpf-reduced (not signed off): 27 passed; open: antenna, electrical

r45: the base's ECO stage on the same flow
==========================================

So that both outlines' databases come from the same flow, r41's base had
its ECO stage run again in its clone at ``4fe24c9`` (the flow of
``35dfa21``), 7 threads, ``make -k signoff-base SIGNOFF_ARGS=--record``,
40 minutes. The base had hold slack on that path, and the round came out
as r41's:

.. code-block:: text

   [INFO FLW-0974] ECO: g_bank\[5\].u_read_control/g_side\[1\].end_queue\[0\]\[3\]$_DFFE_PP_ moved
     from clknet_6_42__leaf_core_clk_regs (869 um away) to clknet_leaf_560_core_clk_regs (37 um)
   [INFO FLW-0961] ECO: 111 cells new or resized, 12 nets routed again
   took the ECO round's database: setup WNS, TNS, hold WNS 0.262 0.000 0.027 before, 0.261 0.000 0.051 after
   OPEN  electrical   15 of 19 items passed: slew 68 pins at ss (worst bank 6's din0[20] 1.439 ns), 3 at tt
   N/A   record       figures written to runs/signoff.csv
   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 27 passed; open: electrical

Every figure is r41's: setup +0.261 ns, hold +0.051 ns, 41,880 cells,
517,295 um2, 110.1 mW, IR 0.34% (5.45 mV); own checks: scan shift and the
four-state simulation pass, skew 1.110 and 0.409 ns, clock-pin slew 1.018
ns on 28 pins, mean insertion 4.026 and 1.507 ns, west 72.5% and hub 70.3%
built, utilization 42.1%. ``runs/signoff.csv`` holds r45's base and r44's
reduced figures.
