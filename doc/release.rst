==========================
Fieldfare-HPF Release 1.1
==========================

Release 1.1 delivers ``fieldfare_hpf``, the heartbeat packet former, as
RTL with its testbench and protocol models, and as two laid-out outlines
of one sky130hd block with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
banks: the base outline and the reduced outline, which is built from the
base's frozen netlist. **The base outline is signed off** (SIGNOFF PASS,
28 checks passed). **The reduced outline is not signed off**: it ends
SIGNOFF OPEN on slew at the slow corner. Both outlines miss three of the
specification's own targets that sign-off does not judge (the register
tree's skew, two regions' built density and the utilization window).
Each open item is listed below with its figure and cause.

Release commit and run
======================

Release 1.1 is the commit that adds these notes. Its flow, RTL,
testbench and constraints are those of commit ``3d5f78f``, and run r54 is
``make signoff`` of that commit in a clean clone: it built both outlines
from the RTL (the reduced outline from the base's frozen netlist), ran
each outline's ECO stage, signed each off with ``signoff run --record``,
ran the project's own checks and wrote the hand-off views (run record
r54). The commits after ``3d5f78f`` up to the release change documents,
run records and ``signoff/pending``, the list of open items. Sign-off
reads that list for its verdict; the release's list differs from the
one that run r54's sign-off read only in the wording of its rows and in
the project's own rows, which sign-off does not judge, so ``signoff run``
was not run again and the verdicts below are run r54's. ``signoff run
--release``, which admits no open item, was not run, since the reduced
outline has one.

The RTL is frozen at commit ``ac055d8`` (Fieldfare-HPF Specification,
section RTL freeze), and the reduced outline implements the frozen netlist
that the flow derives from the base's placed database (section Frozen
netlist).

Changes since release 1.0
=========================

Release 1.0 (commit ``3c3a3d9``, run r33) had neither outline signed off:
the base missed setup by 1.00 ns on level-1 node 5's round trip through
the hub. Since then:

- two registered credit-based links in the merge tree (section Merge
  link) cut the pop loops that crossed the die twice in a cycle, at one
  core edge more on ports 10 to 15 (12 edges with no contention against
  the bound of 13); the RTL freeze moved from ``0f8fd38`` to ``ac055d8``;
- the flow's estimates before detailed routing take each corner's wire
  and cut resistances from sign-off's extraction rules, and the port
  buffers stand at their pins;
- the ECO stage runs three rounds on extracted parasitics: repeaters and
  clock twins where sizing cannot mend a slew miss, a timing round (driver
  sizing for slew, setup by sizing, hold and removal cells, diodes for the
  antenna nets that its route leaves), and a last repeaters round that
  make takes only when it is no worse (section ECO stage).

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
     - frozen at ``ac055d8``; lint, testbench and equivalence pass
   * - Reference model and testbench
     - ``tb/``
     - 12 runs pass, 98.5% of lines and 98.1% of branches covered,
       28 of 30 and 20 of 20 mutants caught (run r54's sign-off)
   * - Protocol models
     - ``model/murphi/``
     - ``make model``; not run for this release
   * - Specification, interface, design review, verification plan
     - ``doc/``
     - current for this release
   * - Constraints, functional and scan-shift modes
     - ``constraints/``
     - used by the flow and sign-off
   * - Flow and its hooks
     - ``flow/``, ``Makefile``
     - ``make signoff`` builds both outlines end to end (run r54)
   * - Base outline: GDS, abstract LEF, netlists, Liberty per corner and
       mode, SPEF per corner, SDC, pin file, scan chains
     - ``make handoff VARIANT=base``
     - written by run r54; checksums in the Fieldfare-HPF Hand-off Manifest
   * - Reduced outline: the same views
     - ``make handoff VARIANT=reduced``
     - written by run r54; checksums in the Fieldfare-HPF Hand-off Manifest
   * - Pin files of both outlines
     - ``flow/pins/``
     - committed with ``make pins``, which generates them
   * - Integration notes
     - Fieldfare-HPF Integration Notes
     - figures of runs r54, r52 and r33, each marked

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - Target
     - Base (run r54)
     - Reduced (run r54)
   * - Sign-off
     - **SIGNOFF PASS**, 28 checks passed
     - SIGNOFF OPEN, 28 checks passed; open: electrical
   * - Setup at ss (12.475 ns)
     - +0.422 ns
     - +0.105 ns
   * - Hold at ff
     - +0.046 ns
     - +0.055 ns
   * - Die
     - 2,380.04 x 1,525.92 um, 3,631,751 um2
     - 2,380.04 x 1,447.04 um, 3,444,013 um2
   * - Cells, cell area
     - 42,027, 519,097 um2
     - 41,863, 521,828 um2
   * - DRC, LVS, routing, antennas
     - clean, 0 router violations, no antenna net
     - clean, 0 router violations, no antenna net
   * - Slew and capacitance pins
     - none at ss, tt or ff
     - 58, 16 and 7 slew pins at ss, tt and ff (worst 2.187 ns); capacitance met
   * - Clocks (sign-off)
     - pass
     - pass
   * - Clock tree (own check)
     - skew 0.732 ns at ss and 0.275 ns at ff (missed); mean insertion
       4.074 and 1.522 ns, clock-pin slew 0.718 ns at ss (met)
     - skew 0.938 ns at ss and 0.335 ns at ff, clock-pin slew 1.072 ns on 32 pins at ss (missed); mean insertion 4.052 and 1.517 ns (met)
   * - Region density and utilization (own check)
     - west strip 72.7% and hub 70.4% built against 70%, utilization
       42.3% against 40% +- 2 (missed)
     - west strip 72.8% and hub 71.2% built against 70%, utilization 49.5% against 47% +- 2 (missed)
   * - Power, static IR drop
     - 110.3 mW, 0.34% (5.46 mV)
     - 110.8 mW, 0.34% (5.51 mV)
   * - Frozen netlist, equivalence, pins
     -
     - pass, pass, west and east pins match r54's base
   * - Throughput, latency (testbench)
     - 1,000 clusters per 1,000 slots, 12 cycles with no contention
     - the same netlist

Open items
==========

Each item has its row in ``signoff/pending`` with the attempts made on it.

- Slew in the reduced outline: 58 pins at ss, 16 at tt and 7 at ff. The
  worst (2.187 ns) is on an SRAM read-data net that ran 575 um in the
  router's database and 2,741 um after the ECO stage's first round,
  whose incremental global route gave it new guides though the round did
  not touch it; then clock nets that take no twin. Repeaters placed along
  their net's route (trial r55) left 36 pins against 58 after the timing
  round, but make's rule refused the result at setup +0.046 ns against
  its 50 ps room; the change is kept beside its run record.
- The register tree's skew, against the specification's 0.5 ns at ss and
  0.2 ns at ff: 0.732 and 0.275 ns in the base, 0.938 and 0.335 ns in the
  reduced outline; in the base from the ingress of ports 11 and 12
  (earliest) to bank 4's read control (latest), in the reduced outline
  from port 3's ingress to level-1 node 5's link. Tried: the builder's options, the balance of
  branches by script, the trunk in the north channel, twin buffers across
  a macro, a twin at the tree stage.
- Region densities and utilization: the west strip and the hub are built
  over the 70% budget and the utilization lies over its window in both
  outlines, from the cells that the tree, the route stage and the ECO
  stage add after placement. Not yet tried: room kept in the west strip
  at placement for those cells.
- One of the 26,508 compare points of sign-off's ``rtl`` check
  (``u_page_packer.ser_data[9]``) rests on 20,000 random cycles rather
  than a proof, in both outlines.
- The ECO stage's congestion reports are written by the router under an
  unreadable name in the working folder (run record r54); the flow does
  not read them.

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
   make signoff SIGNOFF_ARGS=--record       # both outlines, one after the other
   # run r54 ran them side by side on 7 threads each, the reduced outline
   # started once the base's placement existed: 4 h 37 min for the base,
   # 5 h 29 min for the reduced outline
   make handoff VARIANT=base
   make handoff VARIANT=reduced
