===============================================
r09: the hub moved into the west column
===============================================

r06 to r08 showed that the centre-column hub of the plan cannot be routed:
every net between the west strip and the hub has to cross a full column
of three macros in channels S, A, B and N. Counting nets by the x extent of
their pins on r05's base placement, 452 cross the middle of the west
column, and the reduced outline has about 470 horizontal tracks there at
the layer adjustments then in use. This run moves the empty slot to the
middle row of the west column, so the hub opens onto the west strip, and
puts soft blockages over all four channels east of the hub, so that they
carry wiring and repeaters only. Banks kept their rows (0 to 2 south, 3 and
4 middle, 5 to 7 north). Channels S, A, B and N got least heights of 35,
45, 45 and 20 um, and the west strip 60% of the spare width. Both outlines
were placed from r05's netlist and routed globally on the placed database,
with the adjustments of r06 (met1 0.45, met2 0.35, met3 and met4 0.10).

.. image:: r09-base-place.png

The placer put the packer, the timing unit and the merge tree in the hub,
the ingress units and the downlink in the west strip and the east column's
read side in the east strip. The channels stayed nearly empty.

.. code-block:: text

   base      met1 65.71%  1042 | met2 55.97% 2194 | met3 185 | met4 554 | total 3975
   reduced   met1 69.86%  3258 | met2 66.67% 3616 | met3 540 | met4 110 | total 7524

.. list-table::
   :header-rows: 1

   * - figure
     - r06 base (after the tree)
     - r09 base (placement)
     - r09 reduced (placement)
   * - total overflow
     - 21,066, not converged
     - 3,975
     - 7,524
   * - overflow over macros
     - 18,230
     - 3,455
     - 6,723
   * - nets crossing the hub's east edge
     - (west column: 452)
     - not counted
     - 497
   * - west strip, hub, east strip density
     - 
     - 61.6, 60.9, 59.7%
     - 63.3, 63.0, 62.0%

Overflow fell by a factor of five but did not vanish. The router now sent
about 150 to 230 nets straight over the west column's two macros, from the
hub to the S and N channels (write counters and read-address pins of the
south and north rows), and over the centre column's middle macro, where
the hub meets channels A and B. At the hub's east edge 497 nets leave, and
the placer had put three of the four level-2 nodes in the east strip, so
the streams of banks 3 and 5 went east and came back. The next run pairs the
banks by column and widens A and B.

A per-region layer adjustment (``set_global_routing_region_adjustment``
over the empty channels) was also tried on this placement. It gave met2 a
capacity of 90 million tracks and worse overflow, so it is not used.
Logic regions were 1 to 3 points over the 60% budget in both outlines.
