==========================
Fieldfare-HPF Release 1.0
==========================

Release 1.0 delivers ``fieldfare_hpf``, the heartbeat packet former, as
RTL with its testbench and protocol models, and as two laid-out outlines
of one sky130hd block with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
banks: the base outline and the reduced outline, which is built from the
base's frozen netlist. Neither outline is signed off. The base ends
SIGNOFF OPEN, and so does the reduced outline, and the items
that keep them open are listed below with their figures and causes.

Release commit and run
======================

Release 1.0 is the commit that adds these notes. Its flow, RTL,
testbench and constraints are those of commit ``562e157``, and run r33 is
``make signoff`` of that commit in a clean clone. It built both outlines
from the RTL, signed each off with ``signoff run``, ran the project's own
checks and wrote the hand-off views (``runs/r33-make-signoff.rst``). The
commits after ``562e157`` up to the release change documents, run records
and ``signoff/pending``, the list of open items. Sign-off reads that list
for its verdict, so ``signoff run`` was run again on r33's databases with
the release's list, and the verdicts below are from that run. ``signoff
run --release``, which admits no open item, was not run.

The RTL and testbench are frozen at commit ``0f8fd38`` (Fieldfare-HPF
Specification, section RTL freeze), and the reduced outline implements the
frozen netlist that the flow derives from the base's placed database
(section Frozen netlist).

Delivered
=========

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Where
     - State in this release
   * - RTL, one module per file
     - ``rtl/``, ``design.json``
     - frozen at ``0f8fd38``; lint, testbench and equivalence pass
   * - Reference model and testbench
     - ``tb/``
     - 12 runs pass, 98.4% of lines and 98.0% of branches covered,
       28 of 30 and 20 of 20 mutants caught
   * - Protocol models
     - ``model/murphi/``
     - pass (``make model``)
   * - Specification, interface, design review, verification plan
     - ``doc/``
     - current for this release
   * - Constraints, functional and scan-shift modes
     - ``constraints/``
     - used by the flow and sign-off
   * - Flow and its hooks
     - ``flow/``, ``Makefile``
     - ``make signoff`` builds both outlines end to end (run r33)
   * - Base outline: GDS, abstract LEF, netlists, Liberty per corner and
       mode, SPEF per corner, SDC, pin file, scan chains
     - ``make handoff VARIANT=base``
     - written by run r33; checksums in the Fieldfare-HPF Hand-off Manifest
   * - Reduced outline: the same views
     - ``make handoff VARIANT=reduced``
     - written by run r33; checksums in the Fieldfare-HPF Hand-off Manifest
   * - Pin files of both outlines
     - ``flow/pins/``
     - committed with ``make pins``, which generates them
   * - Integration notes
     - Fieldfare-HPF Integration Notes
     - figures of run r33

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - Target
     - Base (run r33)
     - Reduced (run r33)
   * - Sign-off
     - SIGNOFF OPEN, 26 checks passed
     - SIGNOFF OPEN, 27 checks passed
   * - Setup at ss (12.475 ns)
     - -1.00 ns on 49 endpoints
     - +0.007 ns
   * - Hold at ff
     - +0.053 ns
     - +0.017 ns (shift), +0.047 ns (functional)
   * - Die
     - 2,380.04 x 1,525.92 um, 3,631,751 um2
     - 2,380.04 x 1,447.04 um, 3,444,013 um2
   * - Cells, cell area
     - 40,222, 503,248 um2
     - 40,270, 503,789 um2
   * - DRC, LVS, routing
     - clean, 0 router violations
     - clean, 0 router violations
   * - Slew and capacitance pins at ss
     - 175 and 5
     - 284 and 1
   * - Antenna nets
     - 5
     - 16
   * - Clocks (sign-off)
     - pass
     - clock slew 265 ps at tt on 2 pins, shift port skew 1.231 ns
       against 1.2 ns
   * - Clock tree (own check, ss)
     - skew 1.443 ns, insertion met, slew 0.962 ns on 10 pins
     - skew 1.680 ns, insertion 4.346 ns, slew 1.790 ns on 32 pins
   * - Power, static IR drop
     - 108.7 mW, 0.34% (5.37 mV)
     - 108.9 mW, 0.34% (5.48 mV)
   * - Frozen netlist, equivalence, pins
     -
     - pass, pass, west and east pins match the base
   * - Throughput, latency (testbench)
     - 1,000 clusters per 1,000 slots, 13 cycles
     - the same netlist

The reduced outline's setup and hold come from its ECO round on the
extracted layout. The base of run r33 is the same layout as those of
runs r26 and r30.

Open items
==========

Each item has its row in ``signoff/pending`` with the attempts made on it.

- Base setup at ss, -1.00 ns on level-1 node 5's round trip through the
  hub. The router detours the link around a crowded hub, and settings,
  placement and density have not cut it (runs r20 to r31). What is left
  is a change of the floorplan's unit regions or of the RTL (a registered
  link or another pairing of banks), which this release does not make.
- Slew and capacitance in both outlines, on long nets that the route
  stage's repair sized on global-route parasitics. Sizing in the ECO round
  made the reroute worse (run r28).
- Antennas, 5 nets in the base and 16 in the reduced outline, after jumpers
  and diodes at global route and the repair rounds after detailed routing.
- The clock trees. The base's routed skew is 1.443 ns at ss against 0.5
  ns, and the reduced outline misses two items of sign-off's clocks check
  as well as the own check's skew, insertion and slew. The trunk in the
  north channel brought the reduced skew from 2.024 to 1.680 ns (runs r32
  and r33). What remains are level-1 buffers whose loads lie on both
  sides of a macro, left where the builder put them, with antenna diodes
  on their nets.
- The reduced outline's west region is built at 70.3% against 70%.
- The ECO round's retry after a pin without an access point runs in the
  same session, which does not close (run r32). No such pin stopped run
  r33's rounds.
- One of the 25,842 compare points of sign-off's ``rtl`` check
  (``u_page_packer.ser_data[9]``) rests on 20,000 random cycles rather
  than a proof, in both outlines.

Estimates
=========

The SRAM macro has a timing view at the typical corner only. The
constraints scale its delays to ss and ff by the standard cells' ratios
and add a derate on each side (Fieldfare-HPF Specification, section
Memories), so every slack on a path that starts or ends at an SRAM is an
estimate, as are the SRAMs' share of the power and the IR drop.

Rebuilding
==========

From a clean checkout of the release commit, with the tools that the
README lists:

.. code-block:: sh

   make ci                                  # the test command
   make signoff SIGNOFF_ARGS=--record       # both outlines, about four hours on 7 threads each
   make handoff VARIANT=base
   make handoff VARIANT=reduced
