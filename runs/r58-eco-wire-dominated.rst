===========================================================================
r58 (trial, cut off): r57's ECO stage with no sizing of wire-dominated slew
===========================================================================

Cause
=====

In trial r57 (record ``r57-eco-kept-guides-rc.rst``) the base failed
sign-off on two slew pins. Bank 6's ``din0[11]`` read 0.640 ns in run r54
and 0.890 ns in r57: the timing round sized its driver ``place10790``
from ``buf_12`` to ``buf_16`` and routed the net again, although the
driver's own output slew (0.265 ns before, 0.090 ns after) was a small
part of the pin's. ``eco_twin_4/A`` read 0.7505 ns against 0.681 ns in
r54: r57 routed ``clknet_0_core_clk`` again on kept guides, 979 um of
met1, where r54's incremental route had it on met4 and met3. In the
reduced outline two nets, ``net15556`` and ``eco_repeater_24_net``, had no
connected route graph for the along-route repeater (multi-pin nets with
branches and pieces of wire not joined), so their repeaters fell back to
the pins' box.

Change (commit ``9f46162``)
===========================

r57's change (``c8a4d53``) with three fixes:

1. Clock nets keep the incremental route's guides and are never restored
   to their kept guides.
2. A slew miss whose driver's output slew is under half the worst slew on
   its net is counted as wire-dominated and its driver is not sized.
3. Such a net takes a repeater instead where its driver could be sized.
   The route graph that places a repeater is cut at the net's branch
   points and its pieces are joined at their nearest points. A twin that
   is not placed is logged with its reason.

The change to ``flow/`` against commit ``3d5f78f`` is kept beside this
record as ``r58-eco-wire-dominated.diff`` (written by ``git diff 3d5f78f
9f46162 -- flow/``; it applies with ``git apply`` to ``3d5f78f`` and to
any later commit whose ``flow/`` equals ``3d5f78f``'s). It is not in the
flow: commit ``3789d33`` took the ECO stage back to ``3d5f78f``'s, since
no sign-off was run with it (below).

Dry runs of the first round's placement step alone, on run r54's routed
databases, before the run: base, 24 repeaters (22 along their route), 2
twins, 4 wire-dominated slews; the net to ``din0[11]`` took no repeater,
since its best split on the route was 787 um to 214 um, outside the
placement rule's 3:1, so it stayed as routed. Reduced, ``net15556`` found
a route and its repeater stood at (1392, 492) um, splitting 968 and
966 um; ``eco_repeater_24_net`` at (134, 286) um, 918 and 968 um;
``clkbuf_6_10__f`` took no twin (no free place within 4 rows and 200
sites), nor did ``clkbuf_6_41__f`` (input net driven by a balance cell).

Run
===

Run r54's routed databases of both outlines copied into a clone of
``9f46162``, the ECO stage started again in each at 09:47 on 2026-12-28
(``make VARIANT=base eco`` and ``make VARIANT=reduced eco``, 7 threads
each, side by side). The figures below were read from the two make logs
at 11:13; the machine was then replaced and the clone, its databases and
its logs were lost. Sign-off was not run on either outline.

.. code-block:: text

                          base                          reduced
   first round            closed in its second session  closed in its second session
   timing round           36 drivers sized, 4 wire-     running at 11:13
                          dominated slews left; 128
                          nets on kept guides, 149 on
                          the incremental route's (52
                          for lower RC)
   make's summary         0.386 0.000 0.048 5           not read
     router's database    0.262 0.000 0.027 68
   last round (taken)     0.385 0.000 0.048 2           not read

Summaries are setup WNS, TNS, hold WNS (ns) and slew pins over the limit,
on the flow's extraction at ss.

Reading
=======

With the change the base's ECO stage ended with 2 slew pins on the
flow's own extraction, where run r54's (``3d5f78f``) ended with none and
passed sign-off. Which pins they were was not read before the machine
was replaced. So nothing in the run shows that the change keeps the base
signed off, and the reduced outline's figures were never read. The flow
at the head stays ``3d5f78f``'s, whose ``make signoff`` from a clean
clone is run r54.
