=============================================================
r51: the repeaters round with rules for twins (base only)
=============================================================

Cause
=====

Run r50's first repeaters round took the base's clock and long-wire slew
misses away, but the removal repair after it left a ``dlygate4sd3_1``
driving 18 reset pins (1.618 ns), and in the reduced outline twins behind
a ``clkbuf_2`` balance cell and on an upper net of the register tree took
setup to -5.306 ns and hold to -5.893 ns.

Change and run
==============

Commit ``32b6cbf``: a twin only on a clock net over the limit, on a leaf
net of the register tree or a net of the macro tree, from an input net
driven by a clock buffer of drive 8 or 16, within 1,000 um of a pin of
that net; the round's target at 0.65 ns; the removal repair's delay cell
drives only a ``buf_8``. Both outlines restarted at the ECO stage from
r41's routed databases, 6 threads each. The reduced outline was stopped in
its timing round once a repeaters round on r50's base had shown the fixes
of run r52 (setup -0.165 ns, hold -0.020 ns after its repeaters round, 20
repeaters and no twin; its sizing left 52 pins over the limit).

.. code-block:: text

   repeaters round       23 repeaters (3 on a222oi_1 nets in the merge nodes,
                         a buf_16 halfway along 26 to 37 um), 2 twins
                         (clknet_6_14, clknet_1_1_0_core_clk, as in r50)
   timing round          39 drivers sized, 2 removal delay cells, each with
                         its buf_8; antenna 7 -> 1 -> 0 nets
   make's choice         taken: 0.330 0.000 0.048 9 against 0.262 0.000 0.027 68

Base sign-off (make -k signoff-base --record at ``32b6cbf``):

.. code-block:: text

   verdict                     SIGNOFF OPEN, 27 passed; open: electrical
   setup at ss / hold          +0.330 ns / +0.048 ns
   slew pins at ss / tt / ff   9 / 3 / 1 (r50: 30 / 18 / 18; r46: 41 / 0 / 0)
   capacitance                 met
   the 9 at ss                 eco_repeater_12/A 1.610 ns (g_bank[6]'s net14746,
                               routed over 2,920 um for 519 um between its pins,
                               1,481 um on met1 and met2), the three a222oi_1
                               nets behind their buf_16, driver and load pin each
                               (1.00 to 1.34 ns), eco_repeater_1_net (0.767 ns,
                               1,806 um of route for 597 um) and the driver of
                               clknet_5_30_0_core_clk_regs (0.756 ns)
   clocks, antenna, DRC, LVS   pass; port skew 0.466 ns, clock slew 149 ps at tt
   cells, cell area            41,973, 518,631 um2; 110.3 mW, IR drop 0.34%
   own checks                  scan shift and four-state pass; clock tree: skew
                               0.751 / 0.301 ns (r46: 1.110 / 0.411), mean
                               insertion 4.038 / 1.510 ns, clock-pin slew 0.756 ns on
                               1 pin (missed); floorplan misses (west 72.7%, hub
                               70.4%, utilization 42.2%)

Reading
=======

The twins' rules kept both of r50's base twins and no other; the clock
tree's skew fell by 0.36 ns at ss since clknet_6_14's far leaf buffers
no longer wait on 2.5 mm of wire. Left: three weak cells behind a buffer
whose input outweighs their short wire, two repeaters' new routes that
detoured on met1 and met2, and one upper clock net just over the limit.
A repeaters round on r50's base with the fixes of run r52 (a ``buf_4``
beside a weak driver, twice the spacing on clock nets over the limit)
left no pin over the limit on the flow's extraction.
