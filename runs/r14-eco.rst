==========================================
r14: ECO stage on the routed base (failed)
==========================================

The ECO stage ran on r13's routed database: extraction in a session of its
own, then a setup round at ss and a hold round at ff, and a new route of
the whole block, since routing only the changed nets had stopped on a pin
without an access point (DRT-1231) in a trial on the scratch route.

.. code-block:: text

   setup round (ss, r13's extraction)
     worst slack before           setup -4.58 ns, hold -0.24 ns
     repair_design                315 slew and 49 capacitance violations; 187 resized, 84 buffers
     repair_timing -setup         38 endpoints; left 1 at -0.51 ns
   hold round (ff, same extraction; an extraction of the setup round's
   database gave a SPEF that the timer could not read, STA-1670)
     repair_timing -hold          140 endpoints; 121 hold buffers, worst +0.03 ns with the 0.03 margin
   new route                      global 406 overflow (allowed), detailed 0 violations after 11 iterations

Sign-off on the result was worse than on r13:

.. list-table::
   :header-rows: 1

   * - signoff item (base, ss unless named)
     - r13
     - r14
   * - setup
     - -5.80 ns, 257 endpoints
     - -17.08 ns, 607 endpoints
   * - hold
     - -0.39 ns (ff -0.22)
     - -0.94 ns (ff -0.38)
   * - slew over 0.75 ns
     - 1,014 pins, worst 10.6 ns
     - 862 pins, worst 19.8 ns
   * - capacitance
     - 59 pins
     - 99 pins
   * - router violations
     - 4
     - 0
   * - drc, lvs
     - pass, fail on the short
     - pass, pass

The new route is clean: no router violation, and DRC and LVS pass. The
repairs were sized on r13's wires, and the new route put different
wires under them: the worst net now hangs 1 pF on a repair buffer
(``g_level2[2].u_node/wire15546``) between the hub and the east column,
where level-2 node 2's loop crosses the centre column. Repair on the old
route does not survive a new route of the whole block. The stage is kept
as ``make eco`` for the record but is not part of ``make finish`` or
``make signoff``, and r13's route (``5_3_fillcell.odb``) is the base's best
routed database. A working ECO has to repair on the wires that stay:
either incrementally, with the nets around each pin that loses its access
point unrouted as well, or before detailed routing on the global route's
parasitics, once the floorplan of r15 leaves the global route without the
residue over the macros.
