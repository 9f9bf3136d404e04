=====================================================================
r10: banks paired by column, taller A and B, wider gaps, kit reserves
=====================================================================

Three changes to r09, judged on the reduced outline at global route on the
placed database, each in a scratch copy of the flow:

* v1: banks 0 and 1 in the west column, 2 to 4 in the centre column and 5
  to 7 in the east column, from the south, so that level-2 pairs share a
  column; least channels of 20, 60, 60 and 20 um (S, A, B, N). The
  reduced height is then held at its least value, 1,425.28 um, and the
  aspect falls to 1.569.
* v2: the same banks with r09's channels.
* v3: v1 with gaps of 40 um in place of 25.3 um.

Each placement was also routed with lighter reserves on met1 and met2, the
kit's 20% in place of 45% and 35%. The channels carry almost no cells, so
the heavier reserves only took tracks away where the wiring is.

.. list-table:: Reduced outline, total overflow at global route
   :header-rows: 1

   * - placement
     - nets at the hub's east edge
     - at x = 1,200 um
     - met1/met2 0.45/0.35
     - 0.30/0.25
     - 0.20/0.20
   * - r09
     - 497
     - 365
     - 7,524
     - 
     - 
   * - v2
     - 474
     - 339
     - 5,880
     - 
     - 
   * - v1
     - 450
     - 313
     - 4,547
     - 1,282
     - 185
   * - v3
     - 471
     - 326
     - 
     - 
     - 85

.. code-block:: text

   v3, 0.20/0.20   met1 ... met4   Total  806878  304394  37.72%   4 / 5 / 85
   overflow by region: hub 50, macro edges 9, N 8, A 8, gap 4, S 4, B 2

.. image:: r10-reduced-place.png

v3 is kept: ``flow/outline.tcl`` now has the west-column hub, the column
pairing of banks, least channels of 20, 60, 60 and 20 um and 40 um gaps,
and ``flow/global_route.tcl`` the 20% reserve on met1 and met2. With the
25 um gaps, 66 of v1's 185 overflow lay on macro edges beside the gaps,
mostly where the hub meets the centre column; at 40 um, 9. The remaining
overflow is local, in the hub (50), which is placed at 63.8%. Regions are
still over the 60% budget at placement (west 62.9%, hub 63.8%, east 61.5%
in the reduced outline), because the channels now hold no logic. This is
listed in signoff/pending. The base and reduced outlines were then run
through the tree and global routing from this floorplan (r11).
