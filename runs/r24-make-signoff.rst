==============================================
r24: make signoff on the new flow, both outlines
==============================================

``make -k signoff`` in a clean clone of commit ``eab5112`` on 6 threads,
which stopped twice and was carried on in the same clone at later commits:

* Global routing of the base crashed in detailed placement after the
  removal cells of the repair after the diodes (segmentation fault in the
  global router's ``addDirtyNet`` callback: odb had made their nets before
  the incremental route began). A 700 um bound on wire length had also
  taken most of its 30 minutes (RSZ-0065: any bound under 3,160 um adds
  wire delay). The clone moved to ``20ddd30``.
* The reduced outline's narrower keep-outs came in at ``e9386df``, and the
  reduced outline was built again from its floorplan. The checkout made
  ORFS see ``flow/macros.tcl`` newer and start the base's floorplan again;
  since that commit leaves the base's macros, keep-outs and blockages as
  they were, the run went on from the base's existing placement, whose
  databases were dated after it.
* The first global route on ``20ddd30`` ended with -6.75 ns of worst slack
  on global-route parasitics, and the removal repair had stacked delay
  cells on the reset tree in four rounds on unrouted nets; at ``0956928``
  it repairs one cell a round on routed parasitics. Both outlines were
  routed again from their trees, the base and the reduced outline in two
  makes side by side (``make signoff-base`` and ``make signoff-reduced``,
  7 threads each), so that both could finish in the session.
* The base's ECO round stopped twice in legalization (DPL-0011 padding and
  DPL-0033: a one-site padding around moved cells, then two locked tie
  cells beside diodes of the antenna repair after detailed routing); the
  clone moved to ``250312d`` and ``062fa6c`` and ran ``make eco finish``.

Stages before global routing are the same in every one of these commits,
so the databases are those that a clean make of the last commit gives up
to the tree; from global routing on they are that commit's.

.. code-block:: text

   base     tree: 482 hold cells (hold margin 0.05 ns; r23: 713)
            global route: 230 overflow (allowed residue), 23.6 minutes;
            antennas: 546 violations, jumpers and 2,010 diodes; the repair
            after them met setup within its 0.6 ns margin on all but 32
            endpoints; removal met after the tree, no removal cell needed
            detailed route: 0 violations after the first pass and three
            antenna rounds (335, 96 and 48 diodes), 3 antenna nets left;
            52 minutes on 7 threads beside the reduced outline's route
   reduced  placed 63.1 / 61.6 / 63.0% (west, east, hub); tree, global route
            408 overflow; setup met within the 0.6 ns margin at global route
   base     ECO round on sign-off's extraction: 103 cells sized up, 16 hold cells,
            201 cells new or resized, 228 nets routed again to 0 violations;
            "took the ECO round's database: setup WNS, TNS, hold WNS
            -9.277 -55.073 -0.019 before, -1.001 -19.082 0.053 after"

.. image:: r24-base-routed.png

The routed base before the ECO round read -9.28 ns: one ``a22oi_1`` of
port 10's head buffer in the centre-east gap (``_206_``) drove a 0.515 pF
net, 16.7 ns of slew, to a gate 87 um away, a wire that the router had
taken far round. Sizing in the ECO round brought it and the rest to
-1.00 ns.

Sign-off of the base (``signoff run -D variant=base``, started outside make as
soon as the GDS was written, the same command that ``make signoff-base``
runs after the hand-off views):

.. code-block:: text

   OPEN  slack       setup/func/ss -1.0008 ns, g_level1[5] head_word[31] to
                     head_word[1]; 49 of 17,320 endpoints; 47 of 48 items pass:
                     hold and removal met in both modes at every corner
   OPEN  electrical  slew/ss 175 pins, worst g_level1[5] _696_/A 4.143 ns;
                     capacitance/ss 5 pins, worst g_level1[5] place10687/X 472 fF
   OPEN  antenna     5 nets (r23: 77)
   PASS  clocks      16 of 16; routing 6 of 6; equiv, crossings, gatesim, power,
                     ir, sdc, constrained, coverage, mutants and the rest
   PASS  drc 3 of 3, lvs 10 of 10, goals 3 of 3
   FAIL  record      16 of 17: runs/signoff.csv holds run r20's figures
                     (setup -1.428, hold +0.067); r24 read -1.0008 and +0.053

   SIGNOFF FAIL fieldfare_hpf-base (not signed off): 25 passed; failed: record;
     open: antenna, slack, electrical

Figures: 40,222 placed cells, 503,248 um2, wire 2.448 m, power 108.7 mW,
static drop 0.34% (5.4 mV). The hand-off views of the base were written
from this database (``make VARIANT=base handoff``); the reduced outline's
views are still run r18's.

Own checks run one by one on the base: floorplan passes (every region
within budget); clock tree at ss misses on skew, 1.443 ns (3.748 to 5.191,
the latest on level-1 node 5's registers; run r25 found 1.479 ns before
the ECO round on the same extraction, so the round did not cause it) and on clock-pin slew (0.962 ns on 10 pins, the worst at
bank 3's clk1 buffer), mean insertion 4.003 ns met; at ff skew 0.545 ns
misses, mean insertion 1.500 ns met. The path report: ``ser_*`` and
``cl_throttle*`` meet their budgets, and 536 hold cells, none on a failing
setup path.

Not run in r24: the scan shift and four-state checks, the record update (``--record``), and
the reduced outline's ECO stage, finishing steps, sign-off and pin
comparison, whose detailed route still had 6 violations when this record
was written.
