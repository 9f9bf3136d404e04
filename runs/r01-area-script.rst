=========================================================
r01: first synthesis and placement, ABC area script
=========================================================

The first full-size synthesis used the ABC area script with ``-noabc`` and
no adder map, at ``HEAD_DEPTH`` 8, and the outline of the plan (base core
2,341 x 1,463 um). It ran through floorplan, placement and the clock tree in
both outlines, with scan flops but no chains.

.. code-block:: text

   synth_stat:   54546 cells   Chip area for top module '\fieldfare_hpf': 2702392.69
   3_detailed_place: worst slack max 1.87   tns max 0.00
   4_1_cts:      Inserted 557 hold buffers.   worst slack max 1.94   worst slack min 0.15

The cell count was 1.4 times the planned 38,000, with 17,256 ``nand2_1``,
and the cell area after the tree and hold repair was 627,379 um2, 1.47 times
the synthesized area. The outline was therefore re-derived from that area
(640,000 um2 with 2% kept for routing repair): base core 2,490.44 x
1,555.84 um and reduced core 2,490.44 x 1,460.64 um. The figures below are
from that second outline.

.. list-table::
   :header-rows: 1

   * -
     - base
     - reduced
   * - placed cells with taps
     - 76,701 (19,935 taps)
     - 73,780 (16,785 taps)
   * - utilization after the tree
     - 39.3%
     - 45.9%
   * - setup and hold after placement (ideal clocks)
     - +1.92, +0.098 ns
     - +1.79, +0.101 ns
   * - setup and hold after the tree
     - +1.46, +0.15 ns
     - +1.51, +0.15 ns
   * - densest region after the tree
     - channel A, 57.3%
     - channel B, 59.2%, hub 57.9%

The clock tree had 4.8 ns of insertion and 2.35 ns of skew between the
head-buffer clock gates and the flops, and the ``core_clk`` root buffer saw
1.32 ns of slew at the slow corner at the end of the long wire from the
pin.

Decision: the synthesis settings, not the depth, set the size, so they were
compared before the depth was chosen (r02). No layout picture was kept of
this run, because its build folder was reused before the run records were
started.
