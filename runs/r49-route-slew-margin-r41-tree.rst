=====================================================================
r49: the route stage's 30% slew margin on r41's tree (trial, stopped)
=====================================================================

Cause
=====

Run r48 took the route stage's slew target to 30% under the limit, on
run r47's tree: 17 slew pins at sign-off, but setup at -0.048 ns and the
clocks failure of r47's twins. r49 puts the same margin on the tree of
runs r41 and r46 (no twins), to see whether the setup cost came from the
margin or from r47's tree.

Change and run
==============

Commit ``8e477cf`` on a trial branch: ``repair_design -slew_margin 30``
in the route stage (``flow/route_repair.tcl``), on ``4f7102c``. Both
outlines restarted at global route from r41's tree databases, in clones
of their own, 5 threads each.

.. code-block:: text

                                            r41 (margin 20)         r49 (margin 30)
   base: slew repair after the diodes       174 buffers, 170 nets   325 buffers, 322 nets
   base: setup / hold, global-route RC      +0.40 / +0.05 ns        -0.74 / +0.05 ns
   reduced: slew repair after the diodes    163 buffers, 161 nets   366 buffers, 354 nets
   reduced: setup / hold, global-route RC   +0.46 / +0.05 ns        +0.29 / +0.05 ns

Both were in detailed routing when the working session ended, which
stopped them (make's log: the route step killed); no routed database,
extraction or sign-off exists for r49.

Reading
=======

On r41's tree the margin doubled the repeaters of the slew repair after
the antenna diodes and took the base from +0.40 to -0.74 ns at global
route, so r48's setup loss was the margin's, not only r47's twins'. Long
wires whose repeaters are too far apart on the extraction are therefore
taken by the ECO stage instead (run r50: a repeater halfway along such a
wire, after routing, on the extraction), where only the nets that miss
get one. Not kept; the flow keeps the 20% margin.
