===================================================
r22: clock tree options and the balance of branches
===================================================

Short runs of the tree step alone on run r20's placement (commit
``42243c1``), three threads each, with the flow's own steps after the
builder (leaf buffers to their loads, SRAM clock pins, pin buffers) and no
timing repair. Each tree was measured at ss on placement parasitics: the
late arrival of every register and SRAM clock pin of ``core_clk`` (8,015
sinks), with the SDC's derates.

Run r20's tree had a skew of 1.31 ns at ss once routed. Its spread came
from the head buffers' clock gates, not from the register tree:

.. code-block:: text

   earliest 264 sinks  3.23 to 3.40 ns   under the gates of ports 10 and 11
                                         (gates clocked at 1.96 ns, the others at 3.2)
   latest   ~160 sinks 4.67 to 4.80 ns   under port 8's gates, behind the builder's
                                         delaybuf_4, and leaves 531 to 537 at the
                                         end of a 1.35 mm wire in the east
   trunk    delaybuf_12_core_clk, 0.43 to 0.62 ns ahead of the whole register tree

The builder's own options did not change that:

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ns)
     - min
     - max
     - skew
   * - c0: the flow's options
     - 4.136
     - 3.229
     - 4.804
     - 1.575
   * - c1: clusters of 30 within 150 um
     - 4.176
     - 3.228
     - 4.797
     - 1.568
   * - c2: ``-balance_levels``
     - same tree as c0
     -
     -
     -
   * - c3: ``-delay_buffer_derate 0``
     - same tree as c0
     -
     -
     -
   * - c4: ``-no_insertion_delay``
     - 3.774
     - 3.135
     - 5.355
     - 2.220
   * - c0 and the balance, builder's delay buffers kept
     - 4.219
     - 4.018
     - 4.456
     - 0.438
   * - c0 and the balance with the delay buffers removed (the flow now)
     - 3.880
     - 3.667
     - 4.077
     - 0.410

At ff the same two trees measured 0.706 ns (c0) and 0.213 ns (the flow
now) of skew, with a mean of 1.554 ns.

The balance (``flow/clock_balance.tcl``) removes the builder's delay
buffers, then walks the tree from the root and stops at the highest branch
whose sinks lie within 0.25 ns. Early branches get a delay cell ahead of
their input and late ones are hung on the net above their driver. Lifts
are allowed in the first four passes only: with c4's tree, and in a first
form that lifted in every pass, a lift loaded the net above and made its
siblings late, and the passes did not settle (c4 ended at 1.86 ns). The
first pass's median is the target throughout. In the first form the target
was each pass's mean, and delaying a large branch moved the target after
it, so that one branch took a delay cell in every pass.

What failed on the way: ``insert_buffer`` stopped with EST-0104
(inconsistent parasitics state) after odb had reconnected pins in the same
pass, so delay cells now go in ahead of the lifts; the first form read the
builder's dummy loads (``clkload*``, bufinv and clkinvlp cells) as sinks.

Not measured here: the routed tree. That comes from the whole runs that
follow (r23 and the clean ``make signoff``).
