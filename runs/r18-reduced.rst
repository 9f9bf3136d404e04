==================================================================
r18: the reduced outline in make signoff, from the frozen netlist
==================================================================

The same ``make -k signoff`` on a clean clone of commit ``0dd8389`` went on
to the reduced outline (r15's floorplan arrangement at the reduced height)
from the base's netlist, through routing, GDS, hand-off views, ``signoff run
-D variant=reduced`` and ``scripts/own_checks reduced``. It is the reduced
outline's first detailed route and first whole sign-off. The flow is that
of r18, without the later clock-buffer, port-buffer, antenna and ECO
changes.

The reduced outline was built twice in this run: ORFS dates its copy of the
frozen netlist before the RTL that it canonicalizes beside it, so the
``finish`` call rebuilt the outline from synthesis. Both builds were the
same (0 to 6 violations in the same iterations); the whole make took 221
minutes. ``flow/flow.mk`` now dates the copy; that fix has not yet run in a
make signoff.

.. image:: r18-reduced-routed.png

.. code-block:: text

   global route     817 overflow (allowed residue)
   detailed route   6 violations left after 26 iterations, 56 minutes on 8 threads

   SIGNOFF FAIL fieldfare_hpf-reduced (not signed off): 22 passed;
     failed: frozen, routing, lvs, record; open: antenna, slack, clocks, electrical
   PASS  design size structure bench grid placement crossings macros equiv parasitics
   PASS  corners coverage mutants gatesim power constrained exceptions sdc ir rtl drc goals
   FAIL  frozen      8,438 registers whose cell or an input differs from the base's
                     netlist: the scan chains are stitched by location in each outline,
                     so the scan inputs differ
   FAIL  routing     6 met2 shorts between g_bank[3].u_bank_ram/net9210 and bank 3's macro
   FAIL  lvs         the same wire touches the macro's inner met2 at (880.81, 552.00)
   OPEN  slack       setup/func/ss -1.706 ns, inside level-1 node 5; 49 endpoints;
                     hold met (+0.035 ns)
   OPEN  clocks      slew/tt 872 ps on 162 of 8,439 pins (head buffers of ports 10, 11)
   OPEN  electrical  slew/ss 375 pins (ser_data[7] 4.3 ns); capacitance 11;
                     port_buffers: scan_in[11]
   OPEN  antenna     420 nets

   own_checks reduced: scan_shift pass, xprop pass, clock_tree fast pass,
     pins_match pass (632 signal ports; 544 west and 34 east pins at the base's
     coordinates and layer, 54 north pins in the same order),
     clock_tree slow MISS 1.254 ns on 34 pins, floorplan MISS: west 71.4%,
     east 71.6% and hub 70.3% built against the 70% budget

Figures: die 3,444,013 um2, 38,760 placed cells, 503,572 um2 of cells, wire
2.454 m, power 108.5 mW, static drop 0.34% (5.5 mV).

The frozen check shows that the reduced outline cannot stitch its own
chains: it must take the base's chain order (``scan_chains.txt`` of the
base) so that the netlist stays the frozen one. The shorts at bank 3 are
the same kind that r13 had in the base before the floorplan changed.
