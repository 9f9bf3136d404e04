=========================================================
r23: balanced tree, SRAM read buffers, repair after diodes
=========================================================

The base from run r20's synthesis, floorplan and global placement, then
the flow of commits ``e750952`` to ``4069e75`` stage by stage on 6 to 8
threads (trial ``t2``): the SRAM read buffers and port buffers before the
repair after placement, the tree with ``flow/clock_balance.tcl``, global
routing with the flow's repair, antenna repair and the repair after the
diodes, detailed routing, the ECO stage, fill and GDS, then
``signoff run -D variant=base`` without ``--record`` and the project's own
checks.

.. image:: r23-base-routed.png

.. code-block:: text

   tree          11 delay buffers of the builder bypassed; 6 passes, 37 delay cells,
                 16 lifts; skew 0.63 ns at ss on placement parasitics; 713 hold cells
                 (r20: 1,019); setup +0.25, hold +0.10 ns after the tree
   global route  233 overflow (allowed residue); 15 setup endpoints before the repair;
                 jumpers on 169 nets, 2,364 diodes over five rounds; repair after them:
                 320 slew pins, 7 setup endpoints, 29 hold cells; setup +0.005 ns
                 (0.05 margin), hold met; 32 antenna nets left (13 minutes on 8 threads)
   detail route  0 violations after 17.5 minutes on 8 threads; 77 antenna nets
   ECO           20 setup endpoints, 29 cells sized up, 1 hold cell, 1 removal cell;
                 its route stopped on DRT-1231 at u_config watermark[62] RESET_B, the
                 retry ended with 418 violations (383 shorts, 35 spacing): the router's
                 database was kept

   SIGNOFF FAIL fieldfare_hpf-base: 24 passed; failed: clocks (the pending row for
     clock slew now has nothing under it), record; open: antenna, slack, electrical
   OPEN  slack       setup/func/ss -0.988 ns, level-1 node 5's round trip,
                     57 of 17,320 endpoints; removal/shift -0.731 ns at ss, -0.390 tt,
                     -0.256 ff on u_core_reset_sync first_stage RESET_B; hold met
   OPEN  electrical  slew/ss 105 pins (r20: 532), worst g_level1[5] _689_/A 3.53 ns;
                     capacitance/ss 2 pins (r20: 17)
   OPEN  antenna     77 nets (r20: 68)
   PASS  clocks      clock slew met at every corner (r20: 473 ps at tt on one pin)
   PASS  drc, lvs, routing, equiv, gatesim, power, ir and the rest

   own_checks: scan_shift pass, xprop pass; floorplan MISS west region built at 70.2%;
     clock_tree slow MISS skew 0.726 ns (target 0.5), mean insertion 4.106 ns met
     (target 4.2); clock_tree fast MISS skew 0.299 ns (target 0.2)

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r23
   * - setup at ss (sign-off)
     - -1.428 ns, 22 endpoints
     - -0.988 ns, 57 endpoints
   * - core_clk skew at ss, routed
     - 1.372 ns
     - 0.726 ns
   * - core_clk mean insertion at ss, routed
     - 4.454 ns
     - 4.106 ns
   * - hold cells, on failing setup paths
     - 1,122, 26
     - 805, 0
   * - slew pins at ss
     - 532
     - 105
   * - antenna nets
     - 68
     - 77
   * - placed cells
     - 40,839
     - 40,027
   * - power
     - 108.9 mW
     - 108.6 mW

Read from the reports:

* The worst path is still level-1 node 5's round trip to level-2 node 2,
  but it no longer ends in a hold cell: none of the 805 hold cells sits on
  a failing setup path. Its launch register is clocked 0.4 ns after its
  capture register (leaves 549 and 530 in the east), and its buf_16
  stages each drive 1.3 to 1.8 mm, 1.11 ns for the longest. The repair
  after the diodes now keeps repeaters within 700 um.
* The flow's own extraction (the platform's single model, vias without
  resistance) read -0.39 ns where sign-off read -0.99 ns; with the kit's
  maximum rules for ss and minimum for ff and the cut resistances, the
  ECO stage now reads -0.988 ns and -23.31 ns total, equal to sign-off.
  Setup is repaired at global route with 0.6 ns of margin.
* Removal at the reset synchronizer's first stage: after the tree the
  flow saw 0.15 ns, but sign-off read -0.73 ns at ss once routed. The
  repair after the diodes repairs removal with 0.40 ns of margin, and the
  ECO stage's removal cell now goes between the reset net and its driver,
  so that no pin changes net (the ECO's pin move was the DRT-1231 pin).
* The router added antenna nets (32 to 77), so the repair after detailed
  routing now runs, at most three rounds.
* The west strip holds 466 hold cells (4,664 um2), most on the cluster
  inputs, and 493 port buffers (4,679 um2); with them it was built at
  70.2%. The hold margin is now 0.05 ns.

Not checked here: the ECO round's shorts were not traced to a cause
beyond the retry; the round was not taken.
