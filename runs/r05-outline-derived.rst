==================================================
r05: outline derived from the depth-4 cell area
==================================================

The outline was derived again from r04's base area after the tree, 499,759
um2, with 2% for routing repair: 510,000 um2. Base core 2,383.72 x
1,490.56 um, reduced core 2,383.72 x 1,408.96 um (81.6 um, 5.5%, off the
north edge), channels S, A, B, N of 21.88, 52.66, 52.66 and 113.74 um in
the base. Both outlines ran to the clock tree from the same netlist.

.. code-block:: text

   synth_stat:   31499 cells
   base    3_detailed_place: worst slack max 2.07
   base    4_1_cts: Inserted 1565 hold buffers.   worst slack max 1.22   worst slack min 0.15
   reduced 3_detailed_place: worst slack max 1.41
   reduced 4_1_cts: Inserted 1489 hold buffers.   worst slack max 0.94   worst slack min 0.11

Functional-mode timing of the placed databases with the sign-off SDC
(``scan_en`` and ``test_mode`` at 0, ideal clocks, placement parasitics,
``flow/report_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - setup at ss, worst and total
     - +2.07 ns, 0
     - +1.41 ns, 0
   * - hold at ss
     - +0.23 ns
     - +0.28 ns
   * - setup and hold at ff
     - +4.47, +0.03 ns
     - +4.41, +0.05 ns
   * - placed cells, no taps
     - 35,245
     - 35,335
   * - cells after the tree and hold repair
     - 38,694
     - 38,673
   * - utilization after the tree (taps and buffers, no fill)
     - 40.3%
     - 47.3%
   * - densest region at placement
     - hub 53.7%
     - hub 56.9%
   * - densest region after the tree
     - B 63.8%
     - B 65.9%, A 62.7%, hub 62.3%

The worst base path runs from port 14 and 15's ingress to the data pins
of bank 7, the macro farthest from the west strip (9.86 ns of 11.93). In
the reduced outline it ends at port 15's skid buffer. The placed slack is
positive in both outlines at ss, so the placed design is within the 5%
that the trial set.

Checks on these databases: the floorplan check passes on both placed
databases and misses on both after the tree, where the hold and clock
buffers take channels A and B and the reduced hub over the 60% budget.
``signoff run --early`` on the base placement passes lock, placement,
constrained, exceptions and sdc (after two constraint fixes made during
this run, below). ``pins_match.tcl`` finds the 544 west and 34 east pins
of the reduced outline at exactly the base's coordinates, and the 54 north
pins in the same order 81.6 um lower. ``clock_tree.tcl`` at ss misses:
the ``core_clk`` root buffer's input sees 1.29 ns of slew against the
SDC's 0.75 ns, at the end of the unbuffered wire from the pin, with 1.17
ns of skew and the SRAM clock pins at 3.94 to 4.74 ns against a mean of
4.46 ns.

Constraint fixes found by ``--early``: the FIFO word exception named the
gates ahead of the read register and matched no path for sign-off, so it
now ends at the read register's D pins; and the scan ports had zero
delays in functional mode, which sign-off does not accept, so they take
the cluster inputs' and the serializer's budgets there.

.. image:: r05-base-cts.png
   :width: 100%

.. image:: r05-reduced-cts.png
   :width: 100%

Open after this run: the clock tree (root buffering, skew, SRAM clock
pins against the flops' mean), the region budget after the tree, and
everything from global routing on. Colours as in r04.
