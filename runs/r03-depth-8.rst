=====================================================================
r03: speed script with -noabc, HEAD_DEPTH 8, a shift-enable buffer a chain
=====================================================================

Run r02's two faults were fixed: synthesis used the speed script with
``-noabc`` and no adder map, and each scan chain's SCE pins hang on their
own ``buf_8`` at the chain's centre. The outline was still the one derived
from r01 (640,000 um2 of cells).

.. code-block:: text

   synth_stat:   35793 cells
   FLW-0968 16 chains stitched, 16 tie cells removed, scan wire about 204.1 mm
   3_detailed_place: worst slack max 1.39   tns max 0.00
   4_1_cts:      Inserted 2134 hold buffers.   worst slack max 1.20   worst slack min 0.15

Functional-mode timing of the placed database, with the sign-off SDC
(``scan_en`` and ``test_mode`` at 0, ideal clocks, placement parasitics,
``flow/report_timing.tcl``) at ss: setup +1.39 ns, hold +0.25 ns. The worst
setup paths end at the head buffers' read pointers.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (trial c)
     - r03
   * - cells after synthesis
     - 34,573 (depth 10)
     - 35,793 (depth 8)
   * - worst setup after placement (flow SDC)
     - -10.37 ns
     - +1.39 ns
   * - worst setup after the tree (flow SDC)
     - -5.95 ns
     - +1.20 ns
   * - hold buffers
     - 2,206
     - 2,134
   * - placed cells, no taps
     -
     - 40,502
   * - cells after the tree and hold repair
     -
     - 45,141
   * - cell area after the tree
     -
     - 605,749 um2

Most of the hold buffers sit on the scan paths, where each flop's SCD is
fed straight from a neighbour's Q, and the flow repairs them at both
corners with the test pins free. The count after the tree, 45,141, is what
the final ``placed_cells`` will be near, 19% above the planned 38,000.
Four steps of depth take about 4,200 cells away, so depth 4 was chosen
(r04). No layout picture was kept of this run.
