================================================================
r29: less global-route capacity at bank 3's west corners (trial)
================================================================

The reduced outline's detailed route stalls with the same six violations
in runs r24 and r26 (r18 ended with six met2 shorts at bank 3's macro),
all within 7 um of bank 3's south-west corner,
where channel A meets the gap between the west and centre columns (met1
and met2 shorts between ``bank_read_data`` bits and hub nets, one met4
short and one met2 spacing to ``VSS``). In r26 the router cleared them
only after some 25 iterations, at about the 46th, and the detailed route
took 1 h 41 min against the base's 49 min (run r24 was stopped at the 41st
with the six left). The global router had put overflow at both west corners of bank 3 (capacity 16 and 17, usage 17 and
18 in gcells beside the north-west corner, run r24). Two trials from run
r26's reduced tree database (``4_cts.odb``, commit ``76724c0``) on 4
threads, each with half the capacity on met1 to met4
(``set_global_routing_region_adjustment ... -adjustment 0.5``) in two
boxes at those corners, so that the global router would spread the nets
that turn there:

.. list-table::
   :header-rows: 1

   * - boxes (um)
     - global-route overflow
     - wirelength
   * - none (run r26)
     - 408
     - 3,160,089 um
   * - a: {845 500 885 530}, {845 918 885 948}, across the macro's corner
     - 2,747, after ``GRT-0113`` and ``GRT-0114`` underflows: gcells with
       no capacity over the macro wrapped to 65,528 tracks
     - 3,277,293 um
   * - b: {835 452 868 512}, {835 936 868 995}, in the gap only
     - 7,786, spread over the hub, the west strip and channel B
     - 3,416,604 um

Both were stopped at the global route. The gap's crossings with channels A
and B are the only passages between the hub and the centre column, so any
capacity taken there sends the traffic round and overflows elsewhere. The
corner is left as it is in the flow, where the router does clear it, late. What would remove the violations is
less traffic through that corner (three of the shorted nets are bits of
bank 4's read data) or a wider gap beside the hub, both floorplan
changes.
