=====================================================
r31: a higher placement density for the hub (trial)
=====================================================

Run r30's reading of the base (its record, section Reading of the base's
placement and global route) found the hub's logic spread out of the hub
at placement: bank 4's read control into the gaps beside banks 3 and 4
and along the north strip, and the head buffers of ports 5 and 7 into
channel A, where level-1 node 5's link must enter the hub. The likely
cause was room: the flow places at a target density of 0.55 and the hub
was at 62.5%.

The trial: the base of commit ``5480848`` with ``PLACE_DENSITY=0.62`` on
the make command line, from r30's floorplan database (synthesis and
floorplan copied, placement, tree and global route run again), 7 threads.
It was stopped in the route stage's antenna repair, once global routing
and its repair had reported.

.. code-block:: text

                                     r30 (0.55)     r31 (0.62)
   placed density west/east/hub      62.3/60.2/62.5%  56.4/55.6/65.4%  (budget 65%)
   cells in channel A                4,399 um2        7,184 um2
   bank 4's read control, cells      644              516
     along the north edge            about 240        about 90
     in the gap east of bank 4       about 90         0
     mean place (um)                 (1,265, 1,252)   (796, 1,131)
   head buffers of ports 5 and 7     to x = 1,424     to x = 853
   global route overflow             230              516
   global route wire                 3,180,285 um     3,247,195 um
   setup before the route-stage      -0.84 ns,        -4.10 ns,
     repair (global-route parasitics) 30 endpoints     155 endpoints (bank 7 din0)
   after it                          +0.036 ns        +0.053 ns
   hold endpoints before its repair  15               548

The higher density did what was expected of the placement: bank 4's
read control came back to the hub's north-east corner and the gap west of
bank 4, and the head buffers stayed west of channel A. But the hub went
over its 65% placed budget, and the global route over the hub overflowed
twice as often as r30's (516 against 230, where 230 is the macro-edge
residue), so the trial is not kept. What stays open is a hub with less
logic in it (a place of its own for bank 4's read slice, beside bank 4),
which is a change to the specification's unit regions, not to a setting.
