================================================================
r15: merge nodes kept out of the gap, SRAM clocks on own buffers
================================================================

Two changes for r13's causes, taken through placement, the tree and a
global route of the base (with pin access, as the flow routes), and kept
in the flow for the next full run:

* a soft blockage over the gap between the centre and east columns from
  channel A to channel B, where r13's placer had put parts of the level-2
  and level-3 merge nodes (``flow/macros.tcl``);
* each SRAM clock pin on a ``clkbuf_8`` of its own, driven by the net that
  drives the nearest leaf buffer, in place of a connection to the leaf net
  itself (``flow/sram_clocks.tcl``).

.. image:: r15-base-place.png

.. list-table:: Base outline, after the tree (placement RC, one corner loaded)
   :header-rows: 1

   * - figure
     - r11 / r13
     - r15
   * - placed density west, hub, east
     - 62.5, 62.1, 59.9%
     - 62.2, 62.6, 60.0%
   * - hold buffers after the tree
     - 924
     - 1,094
   * - setup at ss
     - +0.05 ns
     - +0.30 ns
   * - hold at ff
     - -0.03 ns
     - -0.04 ns
   * - core_clk arrival min / mean / max at ss
     - 3.123 / 4.106 / 4.792 ns
     - 3.050 / 4.509 / 5.295 ns
   * - SRAM clock pins at ss
     - 3.766 to 4.422 ns
     - 4.225 to 4.759 ns
   * - worst clock slew at ss
     - 0.649 ns
     - 0.793 ns (clkbuf_leaf_12_core_clk/A, the clock gates' tree)
   * - global-route overflow in the final report
     - 354 (212 macro edges, 85 over macros, 27 hub, 30 other)
     - 185 (169 macro edges, 15 hub, 1 S)

The gap now holds no merge logic, the overflow over the macros is gone and
the worst placed setup path gained 0.25 ns. The clock gates' tree now
breaks the slew limit at one delay buffer (0.793 ns), and the skew grew,
so the tree still needs repeaters on its long wires before this floorplan
is routed. Not yet routed in detail; that is the next run of the flow.
