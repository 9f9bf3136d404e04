===================================================
r13: first whole sign-off run of the base outline
===================================================

The base outline was routed by the flow (r12, 4 router violations left),
filled and written to GDS, and ``signoff run signoff/fieldfare_hpf.toml
-D variant=base --record`` ran on it. This is the flow before the ECO
stage: no repair after global or detailed routing and no antenna diodes.
The GDS was written after the run had started, so drc and lvs stopped on
a missing file and were run again on their own (``--only drc,lvs``, below).

.. image:: r13-base-routed.png

.. code-block:: text

   PASS  lock design size bench grid placement crossings equiv macros coverage
   PASS  parasitics corners gatesim power mutants exceptions constrained sdc ir rtl goals
   FAIL  structure    64 unread inputs not listed under [[allow]] (cl_data bits 22:19 of each port)
   FAIL  antenna      472 nets break an antenna rule
   FAIL  electrical   slew: 1014 pins over at ss, worst g_bank[3].u_bank_ram/u_macro/addr1[0] 10.63 ns
                      capacitance: 59 pins over at ss, worst g_level3[1].u_node/place9230/X 1182 fF
   FAIL  slack        setup/func/ss -5.80 ns, 257 of 17320 endpoints (L3 node 0 to L3 node 1)
                      hold/func/ss -0.39 ns, ff -0.22 ns (110 endpoints)
                      removal/shift/ss -0.62 ns, core_rst_n to the reset synchronizer
   FAIL  routing      4 met1 shorts between a level-3 net and bank 3's obstruction
   FAIL  clocks       port_skew/func/ss: ser_data[23]'s register at 5.23 ns, mean 4.22 (at most 0.5)
                      slew/func/tt: 502.71 ps, 54 of 8,439 clock pins over 150 ps
   ERROR drc lvs      the GDS did not exist yet; run again alone: drc PASS, lvs FAIL on the short
   SIGNOFF FAIL fieldfare_hpf-base (not signed off): 21 passed

.. list-table:: Figures of the run (report.json)
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 38,246, 495,331 um2
   * - die, core
     - 2,380.04 x 1,525.92 um, 2,359.80 x 1,504.16 um
   * - utilization by the plan's rule (cells and taps over core less macros, floorplan check)
     - 40.4% (514,629 um2)
   * - wire length, vias
     - 2.632 m, 335,314
   * - power, macros' share, static drop
     - 109.0 mW, 59.6 mW, 0.34% (5.5 mV)
   * - clock latency, skew (core_clk, ss)
     - 4.22 ns, 1.78 ns
   * - throughput, latency
     - 1,000 clusters per 1,000 slots, 13 cycles

The picture shows the cause of the worst setup paths: the placer used the
rows inside the 40 um gap between the centre and east columns for parts of
the level-2 and level-3 merge nodes and of bank 3's read control, between
the hub and the east strip. A merge node's compare, select and pop loop
then crosses a column twice in one cycle, and without the flow's repair
after routing the nets of 1 pF that result are driven by buf_4 cells
(slew up to 10 ns). The shorts are a level-3 net that the router took
through bank 3's edge, where global routing had counted overflow over the
macro. The clock slew at the typical corner is on the tree's own level-6 nets
(the worst pin, ``g_bank[4].u_read_control/g_side[0].end_queue[2][4]``,
sits on ``clknet_6_21__leaf_core_clk_regs``, 13 sinks, no SRAM pin): routed,
the upper tree's wires are longer than their placement estimate, and no
repeater splits them.

The decks ran on their own once the GDS existed (``--only drc,lvs``, 12.5
minutes): drc passed all 3 items (the SRAMs are black boxes to it, and
density was not checked), and lvs passed 9 of 10 items and failed on the
same short, where a wire touches bank 3's inner met1 at (918.39, 524.93). The project's own checks
(``scripts/own_checks base``) on this database:

.. code-block:: text

   scan_shift        pass   every chain returns the flush pattern at its length
   xprop             pass   no control output unknown after reset
   floorplan         pass   utilization, outline, pins, macros, chains, layers, regions under 70%
   clock_tree slow   MISS   core_clk slew 1.394 ns at clkbuf_6_39__f_core_clk_regs/A (7 pins over 0.75 ns)
                            arrival 3.632 / 4.434 / 5.500 ns, SRAM pins 4.011 to 4.868 ns
   clock_tree fast   pass

The clock-tree check reads signoff's extraction. At placement the worst
clock slew had been 0.649 ns; routed, two level-6 buffers sit at the end
of a long wire from their level-5 driver.

Fixes taken into the next runs: the unread reserved bits are listed under
``[[allow]]`` in ``signoff/fieldfare_hpf.toml``; the ECO stage repairs slew,
capacitance, setup and hold on the routed block (r14). Open for the next
floorplan run: soft blockages over the gap rows between columns, so that
merge nodes stay in the hub or the east strip (r15); repeaters on the
clock tree's long upper wires; delay on the ``core_rst_n`` path for removal
in shift mode; and antenna repair with room for the diodes.
