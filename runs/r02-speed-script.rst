==============================================================
r02: ABC speed script and platform adders, scan chains stitched
==============================================================

Synthesis trials on the same RTL, each one synthesis only and timed on the
netlist with no wires at ss (``flow/report_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - trial
     - ABC script
     - adder map
     - ``-noabc``
     - depth
     - cells
     - worst core_clk slack
   * - r01
     - area
     - none
     - yes
     - 8
     - 54,546
     - not measured
   * - a
     - speed
     - platform's
     - no
     - 8
     - 32,529
     - -1.17 ns
   * - b
     - area
     - platform's
     - no
     - 8
     - 51,776
     - not measured
   * - c
     - speed
     - platform's
     - no
     - 10
     - 34,573
     - not measured
   * - d
     - speed
     - platform's
     - yes
     - 10
     - 38,968
     - +0.76 ns
   * - e
     - speed
     - none
     - yes
     - 10
     - 37,604
     - +4.59 ns

Trial c went through placement and the tree with the scan chains stitched
for the first time (``flow/scan_stitch.tcl`` before ``repair_design``).

.. code-block:: text

   3_detailed_place: worst slack max -10.37   tns max -22648.90
     scan_en -> input605 (clkbuf_16) -> load_slew19148 ... 30 buf_16 in series ... -> read_strobe[0]
   4_cts_final:      worst slack max -5.95 (scan_en -> read_pointer[6])
   4_1_cts:          Inserted 2206 hold buffers.

Two causes. The stitch hung every SCE pin, about 10,700 of them, on the
one net behind the ``scan_en`` port, and ``repair_design`` buffered that
net as a daisy chain of ``buf_16`` cells some 20 ns long. And without
``-noabc`` the platform's adder map turned the 32-bit page and frame
sequence counters into ripple chains, 1.17 ns short before any wire.

Fixes for r03: each chain's shift enable gets its own ``buf_8`` at the
chain's centre, so each chain gets a local tree; synthesis uses trial e's
settings, which were also the fastest; and at those settings depth 8
(35,793 cells) comes nearest 38,000 placed cells, so the depth goes back
to 8. No layout picture was kept of this run.
