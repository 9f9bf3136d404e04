================================================================
r50: the ECO stage's repeaters round on r41's layouts (first form)
================================================================

Cause
=====

After run r46's ECO round the base kept 41 pins over the 0.75 ns slew
limit at ss and the reduced outline 62, on nets that driver sizing cannot
mend: 16 on ``clknet_6_14__leaf_core_clk_regs`` (a ``clkbuf_16`` driving
15 leaf buffers over 2.5 mm of route round bank 0, 1.018 ns), 11 on the
macro tree's ``clknet_1_1_0_core_clk`` (0.785 ns), and wires of 1.0 to
1.3 mm behind ``buf_16`` repeaters and ``mux2_8`` multiplexers (0.71 to
0.90 ns in the base, up to 1.74 ns in the reduced outline, where some of
those nets also carry the route stage's diodes). The route stage spaced
those repeaters on global-route parasitics that read 10 to 35% under the
extraction (r39), and a wider route-stage margin cost setup (r48, r49).

Change and run
==============

Commit ``00eb07c``: the ECO stage in two rounds. The repeaters round
(``flow/repeaters.tcl``) reads the extraction of the routed database, puts
a ``buf_16`` halfway between a driver at its largest drive strength and
the centre of its pins over 0.68 ns, and a twin of a clock net's buffer,
driven from the buffer's input net, beside the far half of its loads
where that input net reads no pin over 0.55 ns; it routes the changed
nets and is extracted. The timing round (sizing, setup, hold, removal,
diodes) then runs on that extraction. Both outlines restarted at the ECO
stage from r41's routed databases, in clones of their own, 7 threads each.

.. code-block:: text

                                        base                        reduced
   repeaters round                      12 repeaters, 2 twins       20 repeaters, 4 twins
                                        (clknet_6_14 377 um away,   (clknet_6_41, clknet_3_5_0,
                                        clknet_1_1_0_core_clk       clknet_1_0_0_core_clk,
                                        899 um away)                clknet_1_1_0_core_clk)
   sessions                             2 (DRT-1231 on orbit[55])   1
   setup / hold after it (extracted)    -0.020 / -0.100 ns          -5.306 / -5.893 ns
   timing round                         39 drivers sized,           stopped (1,302 cells new or
                                        2 removal delay cells,      resized, 2,079 nets to route)
                                        antenna 7 -> 1 -> 0 nets
   make's choice (setup, TNS, hold,     taken: 0.409 0.000 0.052 30
   slew pins on the flow's extraction)  against 0.262 0.000 0.027 68

The reduced outline was stopped in its timing round. Its worst hold path
after the repeaters round ran through ``clock_balance_1715841``, a
``clkbuf_2`` balance cell driving the twin of ``clkbuf_6_41`` 1,149 um
away (0.633 pF, 2.46 ns of slew, hold -1.974 ns), and its removal path
through the split ``clknet_3_5_0_core_clk_regs``, whose buffer still
drove 0.70 pF after three of its five loads moved to the twin.

Base sign-off (make -k signoff-base --record at ``00eb07c``):

.. code-block:: text

   verdict                     SIGNOFF OPEN, 27 passed; open: electrical
   setup at ss / hold          +0.409 ns / +0.052 ns (r46: +0.260 / +0.042)
   slew pins at ss / tt / ff   30 / 18 / 18 (r46: 41 / 0 / 0)
   capacitance                 1 pin: removal_delay_3/X 109.7 fF (at most 100.7)
   of the 30 at ss             28 on the reset nets behind removal_delay_2 and
                               removal_delay_3 (a dlygate4sd3_1 driving 10 and
                               18 pins, worst place11975/A 1.618 ns), then
                               clknet_5_7_0 (the input net of clknet_6_14's twin,
                               its driver at 0.753 ns) and clknet_5_30_0 (0.756 ns)
   clocks, antenna, DRC, LVS   pass; port skew 0.716 ns, clock slew 148 ps at tt
   cells, cell area            41,969, 518,397 um2
   own checks                  scan shift and four-state pass; clock tree misses
                               (skew 1.060 / 0.410 ns, clock-pin slew 0.756 ns on
                               2 pins); floorplan misses (west 72.7%, hub 70.4%,
                               utilization 42.2%)

Reading
=======

On the base the round did what it was for: clknet_6_14's 16 pins and the
macro tree's 11 are gone, the long wires are under the limit, and setup
rose by 0.15 ns. What it added is the removal repair's: the twins moved
the clock's arrival at the reset synchronizer's loads, the timing round's
removal repair put a delay cell between two reset nets and their drivers,
and that ``dlygate4sd3_1``, which has no larger size, drove 18 pins.

For run r51 (commit ``32b6cbf``): the removal repair's delay cell drives
only a ``buf_8``, which drives the net; a twin goes only on clock nets over
the limit, on leaf nets of the register tree and on the macro tree, from
an input net driven by a clock buffer of drive 8 or 16, within 1,000 um
of a pin of that net; the round's target goes to 0.65 ns, since three
nets whose drivers are at their largest size (two ``buf_16`` repeaters
and a ``mux2_8``) read under 0.68 ns before the timing round and up to
0.733 ns after it.
