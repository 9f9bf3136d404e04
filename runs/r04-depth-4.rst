=========================================
r04: HEAD_DEPTH 4
=========================================

Depth 4 with the r03 settings, and an outline derived from an estimate of
545,000 um2 of cells (base core 2,412.70 x 1,506.88 um). Both outlines ran
to the clock tree.

.. code-block:: text

   synth_stat:   31499 cells
   base    3_detailed_place: worst slack max 1.98
   base    4_1_cts: Inserted 1612 hold buffers.   worst slack max 0.80   worst slack min 0.14
   reduced 4_1_cts: Inserted 1392 hold buffers.   worst slack max 0.78   worst slack min 0.11

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - placed cells, no taps
     - 35,142
     - 35,239
   * - cells after the tree
     - 38,644
     - 38,486
   * - taps
     - 16,631
     - 14,021
   * - cell area after the tree
     - 499,759 um2
     - 497,298 um2
   * - utilization after the tree
     - 36.8%
     - 42.8%

The cell count after the tree is 38,644, near the planned 38,000, so the
depth stays at 4. The area came out 6% under the estimate, so the base
missed its 40% by 3.2 points. The outline was derived again from 499,759
um2 with 2% for routing repair (510,000 um2) for run r05.

.. image:: r04-base-cts.png
   :width: 100%

The picture shows the base after the tree: macros grey, ingress and pair
arbiters blue, bank write counters cyan, read controls green, head buffers
light green, merge tree orange, packer and timing unit red, downlink and
configuration purple, clock and repair buffers brown. The placer has put
the packer and the timing unit in the hub beside the root, not in the east
strip as planned, and the east column's read controls in the east strip.
The serializer's output register then drives about 700 um to the east
pins, and its 5.0 ns budget still holds at placement. The east strip is at
21% density and the hub at 52%.
