===========================================================
r32: the clock trunk and the ECO round's retry (trials)
===========================================================

Run r30's reduced outline missed the clock-tree targets (skew 2.024 ns at
ss, mean insertion 4.509 ns, clock-pin slew 1.742 ns on 43 pins) and its
ECO round stopped on DRT-1231, then routed for 42 minutes in its second
attempt until it was stopped. Both were tried again on r30's own
databases, in a copy of commit ``4ac8d89`` with the changed scripts; the
forms that were kept are in commits ``aeba601`` and ``562e157``.

Clock tree, at the tree stage
=============================

Reading of r30's reduced tree (``4_cts.odb``): the builder's root of the
register tree (``clkbuf_0_core_clk_regs``) stood at (1,190, 506) in
channel A, the south channel, where the base has it at (1,199, 947) in
channel B, the north one. Its two first-level buffers stood in channel A
too, and so did most of levels 2 to 5, driving sinks centred up to 900 um
away (``clkbuf_5_19_0_core_clk_regs`` at (914, 506), its sinks' centre at
(1,569, 1,180)). In the gates' tree the first level's west buffer
``clkbuf_1_0_0_core_clk`` stood at (1,568, 337) and drove leaves at up to
(537, 971). The builder places its root at the centre of the sinks'
bounding box: in the reduced outline that centre (about y = 724) lies on
bank 3, 208 um from both its edges, and legalization took the root south;
the base's box reaches 79 um further north and its root went north.

Each form was run from r30's reduced placement (``3_place.odb``) through
the tree stage, 4 threads; the figures are the balance's last pass
(``flow/clock_balance.tcl``), late arrival at ss on placement parasitics,
over the 8,015 sinks.

.. code-block:: text

   form                                         min     mean    max     spread
   r30 as run (no change)                       3.741   4.034   4.693   0.952
   every buffer above the leaf drivers moved
     to the centre of its loads, lowest first   4.029   4.495   5.571   1.542
     (base, same form)                          4.084   4.500   5.347   1.263
   trunk: roots, their chains and the buffers
     they drive, into the north channel         3.595   3.981   4.210   0.615
   roots and their chains only                  3.756   4.017   4.697   0.941
   roots into the north channel, the buffers
     they drive to the centre of their loads    3.786   4.350   5.208   1.422
   base as run in r30                           3.600   3.838   4.231   0.631

Moving every level to the centre of its loads broke the builder's balance
of wire lengths, which the balance passes could not restore in either
outline; it is not kept. The trunk in the north channel, keeping each
buffer's x, gave the reduced outline the base's spread and is kept
(``flow/clock_roots.tcl``, commit ``aeba601``). In the base it moves
nothing: the first form also moved one of the builder's delay buffers,
which the balance removes before its first pass, and the base's passes
were the same as r30's to the last digit; the kept form leaves delay
buffers alone.

With the trunk, the reduced outline's global route overflowed 361 times
(r30: 408). After the route stage's repair the flow reported setup +0.42
ns and hold -0.48 ns (r30: +0.59 and +0.04); the hold repair left one
endpoint, ``g_port[5].u_head_buffer/g_entry[0].value[18]`` on its scan
input, at -0.494 ns (RSZ-0064). On placement parasitics that path has
+0.065 ns, and a fresh global route of the repaired database read -0.03
ns worst hold over the block; the ECO round repairs hold on the
extraction. This was not taken further here: the whole run r33 shows
where it ends.

The ECO round's retry
=====================

The router's pin access step counts two pins without an access point in
the reduced outline of r30 (``#stdCellPinNoAp = 2``) from the first global
route on, through detailed routing and again in the ECO round; the base
counts one. The round's 154 new and resized cells and its 103 rerouted
nets were listed by running the round to its legalization on r30's
routed database: none of the changed cells stood within 6 um of the cell
that stopped the route (``g_bank[1].u_read_control/g_side[0].write_count[6]``,
an ``sdfrbp_1`` at (38.18, 1,373.60) with one free site on each side), and
the net on its ``RESET_B`` pin was not among those rerouted. The likely
cause is the cell's offset to the track grid, which decides its pin
access. The retry now moves such a cell one site to a free side before
its nets are routed again (``flow/eco.tcl``).

The round run again on r30's routed database with that retry (6 threads):
attempt 1 stopped on the same pin as in r30, the cell moved 0.46 um, and
attempt 2 began routing. It was still in the router's search and repair
44 minutes later, on one to two cores, and was stopped (the
router's lines of that attempt were captured, see below, so its iteration
is not known, nor whether the moved pin stopped it again). Moving the
cell did not make the second attempt short, and what holds that attempt
up is not known. The move stays as the retry's first step; whether the
round closes is left to the bounds below, and run r33 shows it.

Two bounds were added so that a round that does not close cannot hold up
a make: each detailed route of the round stops at 20 iterations
(``-droute_end_iter``), and make stops the round after 2,700 s
(``ECO_LIMIT``; the base's round took 8 minutes in r30) and keeps the
router's database, as for any round that does not close. The round's
router lines now reach the log as they come (commit ``562e157``); they
were captured until the route returned, so that r30's second attempt
left nothing in the log.

Retry in a new session
======================

With the router's lines in the log, the round was run again on r30's
routed database (2 threads) to see what the second attempt does. It
starts from the first attempt's state rather than afresh:

.. code-block:: text

   attempt 1   Completing 50% with 33 violations
               [ERROR DRT-1231] Pin g_bank\[1\].u_read_control\/g_side\[0\].write_count\[6\]$_DFF_PN0_/RESET_B ...
               Completing 70% with 60 violations
   attempt 2   Completing 10% with 60 violations
               Completing 30% with 6446 violations   (4 min 31 s)

So the retry now runs in a new session (``flow/eco.tcl`` and
``flow/flow.mk``, after release 1.0). A round that stops on such pins
writes their cells to ``5_5_eco.shift.new`` and fails; make adds them to
``5_5_eco.shift`` and runs the round again, and the new round moves each
listed cell one site to a free side after legalization. The make target
was run on r30's reduced database with 3 threads:

.. code-block:: text

   round 1   DRT-1231 on bank 1's write_count[6] RESET_B (as in r30)
   round 2   write_count[6] moved 0.46 um, 109 nets routed again;
             DRT-1231 on g_port[9].u_head_buffer/read_select[1] RESET_B
   round 3   both cells moved, 115 nets routed again; 237, 57 and 76 violations
             after the router's first three iterations, then 0
   took the ECO round's database: setup WNS, TNS, hold WNS
     -0.060 -0.441 0.005 before, -0.036 -0.036 0.050 after

The two cells are the two pins that the router's pin access counts. The
three rounds took 27 minutes on 3 threads. The round's own antenna check
found 27 nets on the new database, against 19 that sign-off found on the
router's. This form has not run in a whole ``make signoff``.
