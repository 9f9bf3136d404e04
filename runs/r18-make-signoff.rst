==================================================================
r18: make signoff from a clean checkout, base outline
==================================================================

``make -k signoff`` ran on a fresh clone of commit ``0dd8389`` with an
empty ``build/``: synthesis, scan replacement, floorplan, grid, placement
with scan stitching, the trees, global route with the repair after it,
detailed route, fill, GDS, the hand-off views of the three corners,
``signoff run signoff/fieldfare_hpf.toml -D variant=base`` and
``scripts/own_checks base``. The base took 52 minutes on 8 threads, of
which detailed routing took 21 (0 violations). ``-k`` let make go on to
the reduced outline after the base's non-zero verdict (see the reduced
record). A first clean-checkout run of commit ``d5183c0`` had also reached
sign-off, through the hand-off views, and was stopped there to free its
cores for this one. The flow to global route is the one judged on
``build/trial-r18`` (setup -0.08 ns and hold met on global-route
parasitics, 246 overflow, all allowed residue on macro edges).

.. image:: r18-base-routed.png

.. code-block:: text

   SIGNOFF FAIL fieldfare_hpf-base (not signed off): 24 passed; failed: record;
     open: antenna, slack, clocks, electrical
   PASS  design size structure bench grid placement crossings equiv macros parasitics
   PASS  corners coverage mutants gatesim constrained exceptions sdc routing power ir rtl
   PASS  lvs (10 of 10, 355 s)  drc (3 of 3, 533 s)  goals
   OPEN  slack       setup/func/ss -1.2425 ns, g_level1[5] count[0] to second[3]; 32 of 17,320 endpoints
   OPEN  clocks      slew/func/tt 1,242 ps at g_port[10] entry 2 value[7] CLK, 69 of 8,439 pins;
                     port_skew/shift/ss 1.39 ns (at most 1.2) at u_root/count[0], 33 of 2,787
   OPEN  electrical  slew/ss 335 pins, worst ser_data[6] 5.26 ns; capacitance/ss 15 pins, SRAM dout1;
                     port_buffers: scan_in[4], scan_in[5] meet logic with no buffer
   OPEN  antenna     401 nets
   FAIL  record      setup, hold and wire length differ from r16's recorded figures
                     (this run was not recorded with --record)

   own_checks base: scan_shift pass, xprop pass, floorplan pass,
     clock_tree slow MISS 1.758 ns (16 pins), fast MISS 0.863 ns (14 pins),
     all on g_port[10] entry 2's leaf net

Against r16: setup -2.43 to -1.24 ns (178 to 32 endpoints), hold at ff
-0.10 ns to +0.068 ns, removal in shift met (+0.36 ns at ss), slew pins at
ss 641 to 335, capacitance 49 to 15, antennas 429 to 401, router
violations 0, DRC and LVS clean. Placed cells 38,425, 499,575 um2 of cells
(signoff), wire 2.413 m, power 108.5 mW, static drop 0.34% (5.4 mV),
core_clk mean arrival 4.01 ns and skew 2.28 ns at ss.

Causes read from the reports and the database:

* Setup: the worst path runs from level-1 node 5 in the east strip to
  level-2 node 2 in the hub and back, and ends in a 1.2 ns hold delay cell
  that the flow put in at the fast corner.
* Clock slew: the first form of the leaf-buffer move skipped leaf nets that
  carry one of the tree builder's dummy loads, so the head-buffer leaves of
  ports 10 and 11 stayed up to 700 um from their registers.
* Port skew in shift: a level-6 buffer in the centre-east gap drives leaf
  buffers 1 mm west (0.88 pF, 1.28 ns of slew at ss), and u_root's
  registers under it are clocked 1.4 ns after the mean.
* ser_data slew: the ports' buffers stand in the hub beside the packer and
  drive 1.7 mm of wire to the east pins; the repair after global routing
  does not split a port's net.
* scan_in[4] and scan_in[5]: the scan inputs had no buffer of their own;
  in r16 the hold repair had put one on each, here on all but two.

Each of these has a change in the next run (r20).
