==========================================================
r39: port buffers at their pins, base to sign-off
==========================================================

Commit ``3dfe565`` (port buffers found by cell), restarted in r38's clone
at the repair after global placement (``3_4_place_resized``), 7 threads,
``make -k signoff-base``: 1 h 49 min to the end of the own checks. The
reduced outline was started in a second clone on this base's placement and
stopped in its detailed route when the tree stage changed (run r40).

.. image:: r39-base-routed.png

Base
====

566 port buffers went to their pins, the 16 scan outputs' among them. The
west strip was placed at 64.5%.

.. code-block:: text

                                       r37               r39
   setup after the route stage         +0.31 ns          +0.40 ns
     (global-route parasitics)
   global route overflow               288               243
   extracted setup / hold before ECO   -0.506 / +0.030   +0.262 / +0.027 ns
   ECO round                           setup and hold    hold only (+0.051 ns)
   antenna nets after the rounds       2                 0
   sign-off setup at ss                +0.108 ns         +0.262 ns
   sign-off hold                       +0.048 ns         +0.051 ns
   clocks (sign-off)                   pass              fail: 186.06 ps at tt (limit 150) on one register clock pin
   slew pins at ss / tt / ff           301 / 24 / -      68 / 3 / 0
   capacitance pins                    0                 0
   antenna nets (sign-off)             4                 0
   own check, skew ss / ff             0.733 / 0.281 ns  1.226 / 0.446 ns
   own check, clock-pin slew at ss     0.772 ns, 9 pins  1.018 ns, 28 pins
   own check, mean insertion ss        4.007 ns          4.026 ns
   region west / hub built             72.1 / 69.7%      72.5 / 70.3%
   utilization (target 40%)            -                 42.1% (window 38 to 42)
   cells (final, without taps, fill)   41,030            41,880
   cell area                           512,657 um2       517,295 um2
   wire                                2.422 m           2.386 m
   power, IR drop                      109.8 mW, 0.34%   110.2 mW, 0.34%

.. code-block:: text

   FAIL  antenna      1 of 2 items passed (the open-items row for antennas names no failure: 0 nets break a rule)
   OPEN  electrical   slew at ss 68 pins, worst g_bank[6] din0[20] 1.439 ns, g_bank[7] din0[22] 1.335 ns; tt 3 pins
   FAIL  clocks       14 of 16 items passed: slew at tt 186.06 ps on g_bank[5].u_read_control/g_side[1].end_queue[0][3]$_DFFE_PP_/CLK, 1 of 8661 pins
   SIGNOFF FAIL fieldfare_hpf-base (not signed off): 25 passed; failed: antenna, clocks; open: electrical

Scan shift (16 chains) and the four-state simulation pass.

Setup at ss improved by 0.15 ns over r37 without an ECO setup repair, and
the route stage's antenna repair left no net over a ratio. Of the 68 slew
pins at ss (sign-off's report), 26 are pins of the register tree (leaf
buffers, balance delay cells, an SRAM clock buffer and a dummy load), 8
are SRAM write-data pins, 5 are antenna diodes, and 29 are logic and
repair-buffer pins. The worst write data come from the pair arbiters'
multiplexers: bank 6's ``din0[20]`` from ``_0998_``, a ``mux2_2`` 551 um
away on met3 (1.08 ns at its output). The worst clock net,
``clknet_6_14__leaf_core_clk_regs``, runs 2,538 um to 15 leaf buffers
spread over 312 x 438 um; its buffer stays where the builder put it, since
the centre of its loads lies on a macro.

Clock tree
==========

Both ends of the own check's spread are single branches:

.. code-block:: text

   earliest 3.667  g_bank[5].u_read_control/g_side[1].end_queue[0][3]$_DFFE_PP_/CLK  clkbuf_6_42__f_core_clk_regs (864 um), 7 stages
   next     3.782  g_port[12].u_ingress/boundary_write[0]$_DFF_PN0_/CLK            clkbuf_leaf_168_core_clk_regs (7 um), 9 stages
   latest   4.893  g_bank[2].u_bank_write.odd_pointer[1]$_DFFE_PN0P_/CLK            clkbuf_leaf_574_core_clk_regs, under clknet_6_14

The register ``end_queue[0][3]`` hangs alone on a level-6 buffer of the
register tree 864 um away (the net's only other load is the builder's
dummy inverter), which gives it the earliest arrival and the clock slew
that failed sign-off at tt; the same register failed it in r38's reduced
outline (232.62 ps). The tree stage's centring skips nets with a single
register, and after the balance that register is still there (run r40).
Run r40 hangs it on the nearest leaf net in the ECO stage.

Sign-off with the open items
============================

``signoff run`` on r39's base database at commit ``eb31fa1``, whose open
items name the stray register under clocks and no longer list antennas for
the base, with r39's figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   15 of 19 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 27 passed; open: clocks, electrical

Pin comparison and hand-off views
=================================

``scripts/checks/pins_match.tcl`` on r39's routed base and run r38's routed
reduced outline, run by itself after both had finished:

.. code-block:: text

   ok    both databases have the same 632 signal ports
   ok    544 west pins at exactly the base's coordinates and layer (0 differ)
   ok    34 east pins at exactly the base's coordinates and layer (0 differ)
   ok    54 north pins keep their x offset and layer and move down with the edge (0 differ)

The Fieldfare-HPF Hand-off Manifest was generated again from r39's base
views and r38's reduced views (``scripts/views/manifest.py``); the chain
file holds 8,645 flops on 16 chains (11 of 547, 4 of 548, one of 436).
