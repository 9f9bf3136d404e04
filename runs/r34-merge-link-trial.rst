=============================================================
r34: the merge links with a registered flag, base to routing
=============================================================

``make -k signoff`` of commit ``e7e0a03`` in a clean clone on 7 threads,
the first commit with the merge links (Fieldfare-HPF Specification,
section Merge link). In that commit the link registered its subtree flag as
a node does. The run was stopped in the base's first antenna round after
detailed routing, once the pipeline model had shown that the registered
flag breaks the exact-order rule (Frame-order protocol models, section Flag
through the link). The flag became combinational in commit ``ac055d8``,
which run r35 builds.

Beside it, ``make -k signoff`` of the release flow's commit ``7fe926e``
was started on the same machine to rebuild r33's databases. Its base gave
r33's global route to the metre (3,180,285 um, setup -6.75 ns on
global-route parasitics after the route stage's repair), and it was stopped
in detailed routing once the link commit existed, since its netlist was no
longer the design's.

Cause and fix
=============

Every run from r20 to r33 missed setup at ss on the pop loop of level-1
node 5 in the east strip by level-2 node 2 in the hub, 1.0 ns in r33. The
loop ran from node 5's head register across the die to node 2's compare
and back to node 5's count and buffer in one cycle. The link pops node 5
by credit in the east strip and holds the words in three entries by node
2, so each crossing is one way. Level-2 node 3 reaches level-3 node 1
through a second link for the same reason.

.. code-block:: text

                                       r33 (7fe926e)     r34 (e7e0a03)
   synthesis                           31,491 cells      32,058 cells
   placed density west/east/hub        62.3/60.2/62.5%   64.0/62.0/63.8%
   setup after the route stage's       -6.75 ns          -0.52 ns
     repair (global-route parasitics)
   worst endpoint there                level-1 node 5    port 0's head buffer
                                                         (bank 0's read data)
   global route wire                   3,180,285 um      3,170,425 um
   detailed route                      0 violations      0 violations,
                                                         69 antenna nets

The loop left the list of failing endpoints at global route. The worst
endpoint of r34 there is an SRAM read-data path, which r35 meets on the
same flow with the combinational flag, so it is not read as a cause.

Not checked
===========

The ECO round, sign-off and the reduced outline did not run on ``e7e0a03``.
The hub's placed density rose by 1.3 points with the links' receive halves,
inside the 65% budget.
