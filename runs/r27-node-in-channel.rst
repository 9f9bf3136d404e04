========================================================
r27: level-2 node 2 placed in channel A (trial, stopped)
========================================================

A trial of the merge nodes placed by the tree's topology (run r25): level-2
node 2, whose child level-1 node 5 sits in the east strip and whose other
child and parent sit in the hub, moved to the middle of its loops, so that
no link of it runs more than about 900 um. It was taken from run r24's
floorplan database (the flow of commit ``76724c0``, the same as
``062fa6c``'s) through placement, the
tree and the global route on 3 threads, in a scratch copy of the flow. Two
changes there:

* channel A's soft blockage left open from x = 1,150 to 1,370 um;
* after global placement, the 574 cells of ``g_level2[2]`` moved into that
  stretch of channel A (y = 454.24 to 511.36 um), in the placer's order
  from west to east, at about half its rows' area; the resize, legalization
  and tree steps of the flow followed as usual.

A region with ``odb::dbRegion_create`` in the floorplan, the first way
tried, stopped global placement at once:

.. code-block:: text

   [INFO GPL-0015] Region area:                 12566.400 um^2
   [INFO GPL-0017] Fixed instances area:       463087.888 um^2
   [INFO GPL-0019] Utilization:                    -0.943 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

.. image:: r27-base-place.png

After the move the node's cells stood at (1,274, 496) um on average, level-1
node 5 at (1,926, 376), level-1 node 4 at (753, 862) and level-3 node 1 at
(954, 750): the longest link of the node's loops went from about 2,170 um
(r24) to about 890 um. Global routing then failed outright:

.. code-block:: text

   r27  met1 5,202  met2 5,651  met3 1,832  met4 1,550  total 14,235 overflow
        wirelength 4,099,455 um
   r24  total 230 overflow (the allowed macro-edge residue), 3,180,285 um

The overflow lay over banks 2 and 3 from x = 1,100 to 1,400 um, around the
node: the node's own nets have to leave channel A northward and southward,
and over the macros only met4 runs north-south. The channel is the only
way east and west for the traffic it carries, and a unit in it both takes
its tracks and adds wiring across the macros. The trial was stopped at the
global route, and nothing of it is in the flow.

What this leaves: a merge node cannot stand in a channel. Its loops can be
shortened only where there is logic area (the hub, the strips, the north
strip of the base), by a different pairing of banks under the level-2
nodes (which banks share a node changes the outcome of equal keys, so the
specification, the model and the testbench follow), or by a registered
link, an RTL change.
