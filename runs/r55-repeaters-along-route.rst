==============================================================
r55 (trial): repeaters halfway along their net's route
==============================================================

Cause
=====

In run r52's reduced outline the worst slew pin was ``eco_repeater_24/A``
at 3.82 ns: the repeaters round puts a ``buf_16`` halfway between the
driver and its pins in their bounding box, and where the wire runs round
a macro nothing halfway in that box lies clear of it, so that the
repeater stood 750 um from its driver and 32 um from its load, and the
driver's new route ran 3,720 um for 747 um between the pins. A trial of
that round with such places refused (run r53, on r41's reduced outline)
was cut off with the machine that ran it, after its timing round had
read 41 slew pins on the flow's extraction against r52's 43; nothing
else of it is left.

Change
======

The trial's change to ``flow/eco.tcl`` and ``flow/repeaters.tcl``
against commit ``3d5f78f`` is kept beside this record as
``r55-repeaters-along-route.diff`` (written by ``git diff``): the
repeaters round reads the net's own route as a graph of its centre
lines, takes the shortest path along it from the driver to the pin over
the target nearest the centre of those pins, and tries points on it
every 10 um from the middle out, clear of macros and with a free stretch
of row within 50 um; the pins' box only for a net without a route there.
A place that splits the wire worse than 3:1, along the route or in the
box, is refused. From r53: a net already routed at twice the spacing is
not routed again, and a twin may stand 1,100 um from its input net
(1,000 before).

A dry run of the round's insertion on run r54's routed base (no route)
placed 16 of 21 repeaters along their route and refused two places, at
830:181 and 911:298 um of route (the first, ``g_bank[6]``'s net14746, had
been placed at 517:519 um in the box by r54's own round).

Run
===

Run r54's routed reduced outline (commit ``3d5f78f``), copied into a
clone of ``3d5f78f`` with the change applied and restarted at the ECO stage
(``make VARIANT=reduced eco``, 4 threads), beside run r54's own ECO stage
of the same database:

.. code-block:: text

                              r54 (box)                  r55 (route)
   repeaters round            36 repeaters, no twin      36 repeaters (26 along
                                                         the route), 1 twin
                                                         (clknet_1_0_0_core_clk,
                                                         1,286 um from its buffer)
   sessions                   2 (DRT-1231 on level-2     2 (the same pin; the
                              node 2's count[0] RESET_B) second stopped at 3,600 s
                                                         in its antenna pass,
                                                         after writing its
                                                         database)
   setup, hold after it       -0.723 / +0.052 ns         +0.047 / -0.039 ns
     (ECO session's reading)
   timing round               68 drivers sized, 55 pins  66 drivers sized, 39
                              left over 0.75 ns          pins left over 0.75 ns
   make's summary             0.105 0.000 0.056 58       0.046 0.000 0.029 36
   make's choice              taken                      refused: setup +0.046 ns
                                                         is neither within 10 ps
                                                         of the router's +0.110
                                                         nor over 50 ps

(Summaries are setup WNS, TNS, hold WNS and slew pins on the flow's
extraction; the router's database read 0.110 0.000 0.032 111.)

Reading
=======

Placing repeaters along their route left 36 slew pins after the timing
round against 58, and setup after the first round at +0.047 ns against
-0.723 ns, on the same routed database. Make's rule refused the result by
4 ps of the 50 ps room that it asks of a round that spends setup slack,
so that the trial as a whole ended on the router's database, and its last
repeaters round did not run. Not merged: the change is kept for the next
change of the ECO stage, which has to settle the rule's setup room
against the agreement between the flow's extraction and sign-off's
(within 5 ps in runs r52 and r54's base) before it is taken.
