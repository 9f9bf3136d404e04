==========================================================
r41: the stray register moved in the ECO round, both outlines
==========================================================

Both outlines restarted at the tree stage at commit ``f1fcbc9`` (the tree
stage back to r39's form, the ECO round's rule for a register alone on a
far leaf net of the register tree): the base in r38's clone, the reduced
outline in r39's reduced clone, 7 threads each, ``make -k signoff-base`` and
``make -k signoff-reduced``. Both were stopped by the end of a session in
their detailed routes and resumed from there in the next one at
``1482be7``, whose changes after ``f1fcbc9`` are documents, the open items
and ``runs/signoff.csv`` only. The sign-off and own checks ran at
``1482be7``.

Base
====

The tree-stage databases had the same checksums as r39's, and the route
stage read the same setup (+0.40 ns on global-route parasitics). The
detailed route's extraction gave +0.262 / +0.027 ns, as in r39. The ECO
round moved the register:

.. code-block:: text

   [INFO FLW-0974] ECO: g_bank\[5\].u_read_control/g_side\[1\].end_queue\[0\]\[3\]$_DFFE_PP_ moved
     from clknet_6_42__leaf_core_clk_regs (869 um away) to clknet_leaf_560_core_clk_regs (37 um)
   [INFO FLW-0961] ECO: 111 cells new or resized, 12 nets routed again
   took the ECO round's database: setup WNS, TNS, hold WNS 0.262 0.000 0.027 before, 0.261 0.000 0.051 after

The first round stopped on a pin without an access point and its second
round, in a new session with that cell moved one site, closed.

.. code-block:: text

                                       r39               r41
   sign-off setup at ss / hold         +0.262 / +0.051   +0.261 / +0.051 ns
   clocks (sign-off)                   fail, 186.06 ps   every item met; the open-items row
                                       at tt on the      for it names no failure, so the row
                                       stray register    fails the check until removed
   slew pins at ss / tt / ff           68 / 3 / 0        68 / 3 / 0 (same worst pins)
   antenna nets                        0                 0
   own check, skew ss / ff             1.226 / 0.446 ns  1.110 / 0.409 ns
   own check, clock-pin slew at ss     1.018 ns, 28 pins 1.018 ns, 28 pins
   own check, mean insertion ss / ff   4.026 / 1.507 ns  4.026 / 1.507 ns
   region west / hub built             72.5 / 70.3%      72.5 / 70.3%
   utilization (target 40%)            42.1%             42.1%
   cells, cell area                    41,880, 517,295   41,880, 517,295 um2
   power, IR drop                      110.2 mW, 0.34%   110.1 mW, 0.34%

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row fieldfare_hpf:clocks: remove the row
   SIGNOFF FAIL fieldfare_hpf-base (not signed off): 26 passed; failed: clocks; open: electrical

Scan shift and the four-state simulation pass. The skew's ends are now the
registers of port 12's ingress under ``clkbuf_leaf_168_core_clk_regs``
(earliest, 3.782 ns) and bank 2's write pointers under
``clknet_6_14__leaf_core_clk_regs`` (latest, 4.893 ns), the 2.5 mm net of
the register tree whose leaf buffers read 1.02 ns of slew.

Reduced outline
===============

This outline's tree had no register alone on a far leaf net, so the rule
moved nothing, and sign-off's clocks check met every item here too (r38:
232.62 ps at tt). Its detailed route took 66 minutes.

.. code-block:: text

   took the ECO round's database: setup WNS, TNS, hold WNS 0.139 0.000 0.031 before, 0.133 0.000 0.051 after
   OPEN  antenna      0 of 1 items passed: 7 nets, net10245 on met4 at bank 5's addr1[0] (ratio 8024.13 against 4869.08)
   OPEN  electrical   11 of 19 items passed: slew 115 pins at ss, 30 at tt, 3 at ff, worst port 5's head-buffer
                      _197_/Y 2.287 ns; capacitance 1 pin (the same, 68.33 fF against 55.86)
   FAIL  slack        46 of 48 items passed
         fail hold/shift/tt_025C_1v80: -0.01236 ns, dl_rst_n to u_downlink_rx/u_downlink_reset_sync.first_stage
         fail hold/shift/ff_n40C_1v95: -0.025244 ns, the same path
   FAIL  clocks       16 of 17 items passed (the open-items row, as in the base)
   SIGNOFF FAIL fieldfare_hpf-reduced (not signed off): 25 passed; failed: slack, clocks; open: antenna, electrical

Setup +0.133 ns at ss, global-route overflow 392 (r38: 365), 41,781 cells, 520,374 um2, 110.8 mW, IR 0.34%. Own
checks: skew 1.000 ns at ss and 0.394 ns at ff, clock-pin slew 1.027 ns on
32 pins, west 72.8% and hub 71.1% built, utilization 49.4% against 47%;
the pin comparison against r41's routed base passes.

The hold miss is new: in the shift mode the downlink reset is a port timed
by the tester, with a hold check into its synchronizer's first stage, and
the ECO round repairs hold in the functional mode only. Not yet looked at
further.

What it decided
===============

The ECO round's rule for a stray register works where the register exists
(base) and does nothing where it does not (reduced), and sign-off's clocks
check passes in both outlines: the open-items row for it goes. The
remaining slew, skew and the reduced outline's new hold miss are unchanged
causes for the next runs (r42, r43).
