==========================================================
r06: global route of the base outline does not converge
==========================================================

r05's flow, rebuilt with the constraint fixes of r05 (the flow starts again
at the floorplan when the SDC changes), was taken through the clock tree
and into global routing with the layer adjustments of
``flow/global_route.tcl`` (met1 0.45, met2 0.35, met3 and met4 0.10). The
router did not converge: after its first 30 congestion iterations it
began another 30 with non-default rules dropped from the clock nets, and
the overflow did not fall. The run was stopped there. The reduced outline
had not reached global routing when it was stopped.

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   met1       Horizontal     398154        205478          48.39%
   met2       Vertical       351000        215613          38.57%
   met3       Horizontal     266916        236422          11.42%
   met4       Vertical       172102        145977          15.18%
   [INFO GRT-0101] Running extra iterations to remove overflow.

.. list-table:: Overflowing gcells by congestion report
   :header-rows: 1

   * - report (iteration)
     - gcells
     - total overflow
   * - 5
     - 20,000 (the report's limit)
     - 38,005
   * - 10
     - 16,854
     - 23,722
   * - 15
     - 17,601
     - 32,972
   * - 20
     - 17,768
     - 20,657
   * - 25, second pass
     - 18,076
     - 21,066

.. list-table:: Where the last report's overflow lies
   :header-rows: 1

   * - region
     - horizontal gcells
     - vertical gcells
     - overflow
   * - over the macros
     - 7,347
     - 9,430
     - 18,230
   * - channel A
     - 235
     - 200
     - 928
   * - channel B
     - 310
     - 114
     - 977
   * - channel S
     - 164
     - 67
     - 286
   * - channel N
     - 1
     - 73
     - 495
   * - gaps between columns
     - 15
     - 116
     - 146
   * - west strip
     - 4
     - 0
     - 4

Cause. The SRAM's LEF obstructs met1, met2 and met3 over the whole macro
and met4 over 98% of it, so the eight macros, 64% of the core, offer no
signal track at all (17,339 of the overflowing gcells have a capacity of
0). Every net must route in the channels, the 25.3 um gaps, the strips and
the hub. The plan sized the channels at 4.4 horizontal tracks a micron;
with the layer adjustments the router has about 2.9 (met1 at a 0.34 um
pitch less 45%, met3 at 0.68 um less 10%), and channels A and B also hold
the bank-local logic that the review's density finding moved there, with
its own local wiring and, after the tree, 1,565 hold buffers. The nets in
the overflow are spread over every unit (write buses, ingress, read
control, merge nodes, configuration, clock leaves), so no single bus is at
fault: the channels and gaps lack capacity for the whole demand.

This is the failing case of the review's channel findings (DR-5, and DR-6
with R2-3 pulling against it). The floorplan must be designed again before
routing, and that is open. The options, to be judged at global route:
taller channels A and B bought with a lower aspect (down to 1.55) and a
shorter N channel in the base; logic kept out of the channels again
(repeaters and ``hpf_bank_write`` only) with the strips and hub allowed
a higher density; write buses routed through the gaps to their write
corners rather than along S; the layer adjustments of met1 and met2
checked against the measured pin access rather than taken from another
block; and fewer hold buffers through a better balanced clock tree.
