====================================================================
r08: taller S channel, aspect 1.55, lighter met1 and met2 adjustments
====================================================================

A second attempt at r06's cause, judged at global route on the base
outline, with three changes made in a scratch copy of the flow and not
kept:

* the S channel's least height from 20 to 45 um, because banks 0 to 2 take
  their write buses along it (the base S channel became 49.5 um);
* the aspect from 1.6 to 1.55, the lower end of the plan's range, to give
  the reduced macro stack that height (core 2,346.00 x 1,512.32 um, strips
  123 um wide);
* global-route adjustments on met1 and met2 from 0.45 and 0.35 to 0.30 and
  0.25, since r06 had lost 48% of met1.

.. code-block:: text

   met1       Horizontal     392982        262249          33.27%
   met2       Vertical       347969        253265          27.22%

.. list-table::
   :header-rows: 1

   * - congestion report (iteration)
     - r06 gcells
     - r06 overflow
     - r08 gcells
     - r08 overflow
   * - 5
     - 20,000
     - 38,005
     - 14,644
     - 54,032
   * - 10
     - 16,854
     - 23,722
     - 11,732
     - 49,616
   * - 15
     - 17,601
     - 32,972
     - 14,130
     - 92,362

Fewer gcells overflowed but the total overflow rose, and it still grew
with the iterations, so the run was stopped at the fifteenth. 10,801 of
the 11,732 overflowing gcells at iteration 10 again had no capacity, over
the macros. Placement densities were within budget (hub 53.3%, B 54.8%).
Channel heights and layer adjustments within the plan's outline are
therefore not enough. The next floorplan has to change where the traffic
goes, not only the width it gets: for example bank-local write counters,
read controls and level-1 nodes kept against their macros' pin edges so
that only narrow event and merge buses cross the channels, or a macro
arrangement whose channels run continuously from the west strip to the
hub.
