=====================================================================
r38: the flow's estimates on sign-off's wire resistances
=====================================================================

Cause
=====

On run r37's routed base (``6_final.odb`` with sign-off's ss extraction),
the 96 nets that carry the 301 pins over the slew limit at ss were
measured layer by layer (``report_wire_length -detailed_route``):

.. code-block:: text

   met1 77,598 um   met2 21,069 um   met3 14,324 um   met4 4,267 um

   net            routed             SPEF (ss)              platform table
   scan_out[14]   2,258 um of met1   3,791 ohm, 0.354 pF    2,016 ohm, 0.388 pF

The platform's layer table (its ``setRC.tcl``) gives met1 and met2
0.89 ohm/um, about the kit's minimum extraction rules (0.94); sign-off
extracts the slow corner with the maximum rules, 1.66 ohm/um, and met3 and
met4 with 0.23 against the table's 0.16. The table's via3 and via4 are
ten and sixty times below the cut resistances that the extraction uses.
The capacitances agree within about 10%. So every repair before detailed
routing saw the long nets at about half their resistance, and the route
stage's 20% slew margin could not cover it. ``flow/layer_rc.tcl`` now gives
each corner the wire resistance of the rules that sign-off extracts it
with, read from those rules at run time, the cut resistances of
``flow/extract.tcl``, and the platform's capacitances (commit ``96ee068``).
The same commit raised the antenna repair's ratio margin from 20% to 30%.

Trials on r37's tree
====================

Global routing alone on r37's ``4_cts.odb`` with the new resistances,
3 threads, one session each (no repair), worst setup on global-route
parasitics:

.. code-block:: text

                                          met1 share   worst setup   slew pins (estimate)
   global_route                           38%          -0.99 ns      439
   -resistance_aware                      38%          -1.81 ns      445
   -critical_nets_percentage 10           38%          -0.99 ns      439
   both                                   38%          -1.81 ns      445

The resistance-aware layer assignment moved no wire off met1, so it is not
used. The whole route stage on r37's tree with the new resistances (4
threads) ended at -0.39 ns on global-route parasitics, against r37's
+0.31 ns with the platform's table: the worst path there is bank 0's read
data to port 1's head buffer through eleven repeaters of about 0.23 ns
each, which the table had read faster.

Run r38
=======

Commit ``96ee068``, clean clones, 7 threads each: the base from synthesis
(``make -k signoff-base``), the reduced outline in a second clone on the
base's build folder from the base's placement (``make -k
signoff-reduced``).

Base
----

Placement in the west strip 64.4% (r37 64.1%). After the route stage,
setup +0.40 ns and hold +0.05 ns on global-route parasitics; the detailed
route and its antenna rounds left 0 antenna nets by OpenROAD's check. On
the ECO stage's extraction of the routed block, before the round:

.. code-block:: text

                                   r37 (before its ECO)   r38
   setup WNS at ss                 -0.506 ns              +0.215 ns
   hold WNS                        +0.030 ns              -0.015 ns
   slew pins at ss (own STA)       -                      88, 1 capacitance pin

r37's 301 pins were counted by sign-off after its ECO round; the own count
of r38 uses the same libraries, SDC and the ECO stage's extraction, and
gave 301 on r37's final database with sign-off's SPEF. The worst of r38's
88 were port nets:

.. code-block:: text

   ser_data[5]    4.44 ns   driven by place6928 (buf_12) at x 598 um, port at x 2,379 um, 4,292 um routed
   ser_data[1]    3.68 ns   place6929, 4,434 um routed
   scan_out[13]   2.96 ns   scan_out_buffer_13 at x 2,329 um, port at x 109 um, 2,255 um of met1
   scan_out[14]   1.98 ns   scan_out_buffer_14, 2,287 um

The timing-driven global placement had replaced 10 of the flow's port
buffers with its own, whose names the port-buffer step did not match, and
the scan outputs' buffers stood at the chains' ends. Commit ``3dfe565``
finds the buffers by cell: 534 then moved to their pins on r38's global
placement, 566 with the scan outputs. The rest of the 88 were 35 pins of
antenna diodes on a few nets, write data of banks 4 to 7 (up to 2.10 ns),
a port 4 ingress net (1.82 ns) and 15 clock-tree pins up to 1.15 ns on
register-tree nets of 2.4 and 3.4 mm that cross macros
(``clknet_3_4_0_core_clk_regs``, ``clknet_6_10__leaf_core_clk_regs``).

The base's ECO round stopped on a pin without an access point and its
second round was running when the base was restarted for r39 at the
placement repair, so r38's base has no sign-off.

Reduced outline
---------------

.. code-block:: text

                                       r37               r38
   setup after the route stage         +0.60 ns          +0.54 ns
   extracted setup / hold, before ECO  -0.233 / -0.011   +0.077 / +0.048 ns
   sign-off setup at ss                +0.022 ns         +0.077 ns
   sign-off hold                       +0.029 ns         +0.022 ns
   clocks (sign-off)                   pass              fail: 232.6 ps at tt (limit 150) on one register clock pin
   slew pins at ss / tt / ff           152 / 13 / 0      102 / 29 / 9, worst ser_data[6] 3.742 ns
   antenna nets                        15                7
   own check, skew ss / ff             0.601 / 0.224 ns  0.486 / 0.206 ns (targets 0.5 / 0.2)
   own check, clock-pin slew at ss     0.786 ns, 3 pins  0.972 ns, 30 pins
   region west / hub built             72.1 / 70.1%      72.9 / 70.7%
   utilization (target 47%)            48.6%             49.1%
   cell area                           512,246 um2       517,392 um2
   power, IR drop                      109.4 mW, 0.34%   110.1 mW, 0.34%

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
   OPEN  antenna      7 nets, g_bank[1].read_address[8] on met2 (ratio 736.80, at most 400.00), g_bank[4].read_address[1] on met3 (3975.76, at most 3651.92), cl_data[165] on met3 (415.05) and 4 more
   OPEN  electrical   slew at ss 102 pins, worst ser_data[6] 3.742 ns
   SIGNOFF FAIL fieldfare_hpf-reduced (not signed off): 26 passed; failed: clocks; open: antenna, electrical

The skew target at ss is met for the first time. The clock-pin slew
misses lie on the trunk net ``clknet_1_0_0_core_clk`` (with antenna
diodes) and the delay buffers behind it. The pin comparison found no
routed base, which the r39 restart had removed.

ECO trial: slew repair on the extraction
========================================

``repair_design`` with a 10% margin added to the ECO round, on r38's
routed base and its extraction (4 threads, two sessions after a pin
without an access point): it found 69 slew nets, inserted 32 buffers and
resized 21, and the round routed 260 nets again.

.. code-block:: text

                     before     after
   setup WNS         +0.215     -8.526 ns (TNS -1,338.8 ns)
   slew pins at ss   88         175, 26 capacitance pins

The worst path runs through ``wire16293``, a ``clkbuf_1`` that the repair
put on a merge-link net of level-2 node 3, driving 0.59 pF with 10.77 ns of
slew: the repeater was sized for its new nets before they had parasitics,
as in run r19e. Not in the flow.
