=====================================
Fieldfare-HPF Integration Notes
=====================================

``fieldfare_hpf`` is one flat sky130hd block with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It is delivered in two
outlines, base and reduced, built from the same frozen netlist. The reduced
outline exists because the downlink receiver to our north needs room for a
redundant lane, and chip integration picks the outline that fits. The ports
and their behaviour are specified in the Fieldfare-HPF Interface
Specification, and the files of each hand-off with their checksums are
listed in the Fieldfare-HPF Hand-off Manifest.

Since release 1.0 the RTL has changed once. Two credit-based registered
links (``hpf_merge_link``) now sit in the merge tree, one between level-1
node 5 and level-2 node 2 and one between level-2 node 3 and level-3 node
1, because the pop loops between the east strip and the hub crossed the die
twice in a cycle. A cluster of ports 10 to 15 (banks 5 to 7) passes one
link and so takes one more core edge. With no contention its word can be
sampled on ``ser_data`` 12 edges after the cluster was sampled on
``cl_data``, against 11 on ports 0 to 9 and a bound of 13, and a busy pair
partner can add up to two edges (Fieldfare-HPF Interface Specification,
section Latency). The RTL is now frozen at commit ``ac055d8``, whose
synthesis has 32,056 standard cells against 31,491 at the first freeze, and
both outlines are built from its netlist (Fieldfare-HPF Specification,
sections Merge link and RTL freeze).

The hand-off views listed in the Fieldfare-HPF Hand-off Manifest are those
of run r54 for both outlines: ``make signoff`` of commit ``3d5f78f`` from
a clean clone, which built both outlines from the RTL (the reduced one
from the base's frozen netlist), ran their ECO stages (a repeaters round,
the timing round and a last repeaters round on extracted parasitics) and
signed each off.

The base outline is signed off: ``signoff run`` in run r54's make gives
SIGNOFF PASS, 28 checks passed. It meets setup at +0.422 ns at ss and
hold at +0.046 ns at ff, with no pin over the slew, capacitance or fanout
limits at any corner and no antenna net. The reduced outline of run r54
is not signed off: SIGNOFF OPEN, 28 passed, open on electrical, with 58
pins over the 0.75 ns slew limit at ss, 16 at tt and 7 at ff; it meets
setup at +0.105 ns and hold at +0.055 ns and passes the clocks, antenna,
frozen and equivalence checks. The project's own checks miss the
register tree's skew target and the region density and utilization
targets in both outlines (sections Clocks and Outlines).

The figures below marked r52 were measured on run r52's databases and
views (run r41's layouts with the ECO stage of commit ``37700d6``), and
have not been measured again on run r54's. As far as its figures show, run r54's base repeats r41's
placement, tree and route and gives r52's cells and cell area, with setup
5 ps better and hold the same to 0.1 ps; its reduced outline was routed
differently, and its r54 figures are those of the paragraph above and of
the Fieldfare-HPF Release 1.1 notes. Those marked r33 (the ranges, totals
and read-backs of section Hand-off views) are those of run r33, the layout
of release 1.0 without the merge links, and have not been measured again.

Outlines
========

Both outlines keep the same width, the same macro positions measured from
the south edge and the same west and east pins. The reduced outline loses
the north strip above the macros, so its north edge is 78.88 um lower. Its
placement, clock trees and routing are its own, which is why it has its
own timing views.

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Reduced
   * - die (origin at the lower-left corner)
     - 2,380.04 x 1,525.92 um
     - 2,380.04 x 1,447.04 um
   * - core
     - 2,359.80 x 1,504.16 um
     - 2,359.80 x 1,425.28 um
   * - west and east pins
     - 544 west, 34 east
     - the same coordinates and layers
   * - north pins
     - 54, on the north edge
     - the same order and x, 78.88 um lower
   * - supply pins, each of ``VDD`` and ``VSS``
     - 55 on each of the west and east edges
     - 52 on each edge
   * - placed cells
     - 42,027 (r52)
     - 41,876 (r52)
   * - ``core_clk`` mean arrival at ss, tt, ff
     - 3.88, 2.20, 1.45 ns (r52)
     - 3.86, 2.19, 1.45 ns (r52)
   * - ``dl_clk`` mean arrival at ss, tt, ff
     - 1.47, 0.83, 0.57 ns (r52)
     - 1.50, 0.85, 0.58 ns (r52)
   * - worst setup slack at ss, worst hold slack
     - +0.417 ns, +0.045 ns at ff (r52)
     - +0.099 ns, +0.050 ns at ff (r52)

Each logic region is budgeted at 65% of its rows when placed and at 70%
once built, with the clock tree and the repair and hold buffers. The
project's floorplan check (``scripts/checks/floorplan.tcl``) holds the
final database to that budget and to the planned macros, pins, layers and
scan chains. In run r52 it misses three items in each outline: the west
strip is built at 72.7% (base) and 72.8% (reduced) of its rows and the
hub at 70.4% and 71.2%, against 70%, and the utilization is 42.3% against
40% and 49.5% against 47%, each within 2 points. Every other item passes,
the macros, pins, layers and scan chains included.

The abstract obstructs every layer from the wells to met5 over the whole
die, so no top-level wire may cross the block. The top routes around it
and reaches the pins from outside the die edge.

Pins
====

Each outline's pin file lists every signal pin with its edge, its index
along the edge, its layer and its centre in um from the die's lower-left
corner. West and east pins are listed from the south and north pins from
the west. That order is the order that the neighbours must follow. Copies
of both pin files are kept in the repository under ``flow/pins``, so that
the neighbours can be placed before a hand-off.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer, shape
     - Order
     - Span (base)
   * - west
     - met3, 1.5 x 0.3 um
     - port 0 to 15 from the south, each as ``cl_valid[p]``,
       ``cl_data[32p]`` to ``cl_data[32p+31]``, ``cl_throttle[p]`` on a
       1.36 um pitch, one group about every 62 um
     - 29.58 to 1,004.70 um
   * - east
     - met3, 1.5 x 0.3 um
     - ``ser_data[0]`` to ``ser_data[31]``, ``ser_valid``, ``ser_start``
       from the south, 1.36 um pitch
     - 701.42 to 746.30 um
   * - north
     - met2, 0.28 x 1.5 um
     - from the west ``dl_clk``, ``dl_rst_n``, ``dl_data[0]`` to
       ``dl_data[15]``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]`` on a 1.84 um pitch with one more pitch after
       ``dl_clk``, then ``core_clk`` alone
     - 14.95 to 112.47 um, ``core_clk`` at 851.69 um

West and east pins stay below 1,012.93 um, 70% of the reduced die height,
so they hold in both outlines. ``scripts/checks/pins_match.tcl BASE.odb
REDUCED.odb`` compares the two databases and fails on any difference. On
the routed databases of run r52 it found all 544 west and 34 east pins at
the base's coordinates and layer, and the 54 north pins in the same order
with the same x and layer, 78.88 um lower. Each database also matched its
own pin file.

Port budgets
============

A port budget counts from the clock edge at the register nearest the
mean arrival of the block's registers, not from the clock pin. An input
budget is the latest time after that edge at which the input may arrive at
the pin. An output budget is the time that the outside needs before the
next edge. The earliest side is 0 ns on every port, so no input may change
before that edge. Sign-off holds the block to these budgets at every corner
with every input driven by ``sky130_fd_sc_hd__buf_4``, clocks included, and
with the loads below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``cl_valid[15:0]``, ``cl_data[511:0]``
     - ``core_clk``
     - input 4.4 ns
     - input 10 ns
   * - ``cl_throttle[15:0]``
     - ``core_clk``
     - output 5.6 ns, 20 fF
     - output 10 ns
   * - ``ser_data[31:0]``, ``ser_valid``, ``ser_start``
     - ``core_clk``
     - output 5.0 ns, 10 fF
     - output 10 ns
   * - ``dl_data[15:0]``
     - ``dl_clk``
     - input 12.5 ns
     - input 10 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - input 4.4 ns, output 5.0 ns, 10 fF
     - 10 ns each
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``dl_clk``
     - input 4.4 ns, output 5.0 ns, 10 fF
     - 10 ns each
   * - ``core_rst_n``
     - none in functional mode, ``core_clk`` in shift
     - asynchronous
     - input 10 ns
   * - ``dl_rst_n``
     - none in functional mode, ``dl_clk`` in shift
     - asynchronous
     - input 10 ns
   * - ``scan_en``, ``test_mode``
     -
     - held low
     - held high

Because the budgets count from the mean register, the top must see the
block's insertion delay. At ss in the base of run r52 an input on
``cl_data`` may arrive as late as 3.88 + 4.4 = 8.28 ns after the edge at
the ``core_clk`` pin, and ``ser_data`` is valid by 3.88 + 12.475 - 5.0 =
11.36 ns. In that base the registers on port paths sit within 0.39 ns of
the mean at ss in functional mode (limit 0.5 ns; the latest bank 7's
``odd_pointer[0]``) and within 0.42 ns in shift (limit 1.2 ns). In the
reduced outline of run r52 the mean at ss is 3.86 ns, and the port
registers sit within 0.19 ns of it in functional mode and within 0.56 ns
in shift (the latest bank 5's ``read_strobe[0]``, at 4.42 ns). Sign-off's
clocks check passes on both (run r52).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Sinks
   * - ``core_clk``
     - 80.16 MHz (12.475 ns), setup uncertainty 0.35 ns
     - 25 MHz (40 ns)
     - every register but the downlink side, and both clock pins of each
       SRAM
   * - ``dl_clk``
     - 40.08 MHz (24.95 ns), asynchronous to ``core_clk``, setup
       uncertainty 0.75 ns
     - 25 MHz (40 ns)
     - downlink decoder, counters and the FIFO write side

The hold uncertainty is 0.05 ns on both clocks. Each clock pin drives a
``clkbuf_16`` placed just inside the north edge, so the pin presents about
10 fF at every corner. The timing views carry each tree's insertion delay
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock
pin, so a top-level tree builder can balance the block against its own
registers:

.. list-table::
   :header-rows: 1

   * - Outline
     - ``core_clk`` at ss, tt, ff
     - ``dl_clk`` at ss, tt, ff
   * - base (r52)
     - 3.28 to 4.23, 1.88 to 2.42, 1.26 to 1.58 ns
     - 1.01 to 1.44, 0.58 to 0.82, 0.39 to 0.56 ns
   * - reduced (r52)
     - 3.35 to 4.49, 1.93 to 2.57, 1.30 to 1.68 ns
     - 1.35 to 1.53, 0.77 to 0.88, 0.52 to 0.59 ns

``scripts/checks/clock_tree.tcl DATABASE.odb CORNER [SDC] [SPEF]``
reports the insertion delay, skew and worst clock-pin slew of both trees
at one corner (``slow``, ``fast`` or ``typical``) per run. It fails when
the skew of either tree is over 0.5 ns at slow or 0.2 ns at fast, when its
mean insertion delay is over 4.2 ns at slow or 1.6 ns at fast, or when a
pin of either tree is over the SDC's ``set_max_transition``, or over
150 ps at the typical corner. Without a SPEF it estimates wires from the
placement.

On the routed base of run r52, with sign-off's SPEFs, the check fails at
both corners on the ``core_clk`` skew, which is 0.732 ns at slow and
0.275 ns at fast, between the ingress and head buffers of ports 11 and 12
(earliest) and bank 4's read control (latest). The mean insertion delay
(4.074 ns at slow, 1.522 ns at fast) and the clock-pin slew (0.718 ns at
slow) are met, and the ``dl_clk`` tree passes (skew 0.428 and 0.161 ns).
In run r46 the same tree had 1.110 ns of skew at slow and 28 clock pins
over 0.75 ns: the ECO stage's twin of ``clkbuf_6_14__f_core_clk_regs``
now drives the far half of that buffer's leaf buffers round bank 0, which
had hung on 2.5 mm of wire (runs r50 to r52).

On the reduced outline of run r52 the check fails at slow on the skew
(0.939 ns) and on 32 clock pins over 0.75 ns, the worst 1.119 ns at the
input of ``clkbuf_leaf_273_core_clk_regs`` on ``clknet_6_41``, a leaf net
whose input net a ``clkbuf_2`` balance cell drives, so that the ECO stage
gives it no twin; at fast it fails on the skew (0.337 ns). The ``dl_clk``
tree passes.

In run r30 the tree builder left the trunk of the reduced outline's
``core_clk`` tree in the south channel, far from the clock pin, and the
skew at slow was 2.02 ns. The flow places the trunk in the north channel
(``flow/clock_roots.tcl``), as the base has it (Fieldfare-HPF
Specification, section Clock trees).

Resets
======

``core_rst_n`` is active low, asserted asynchronously and released through
reset synchronizers inside the block, so the top needs no timing relation
between it and either clock. ``dl_rst_n`` is active low and sampled by a
two-flop synchronizer in ``dl_clk`` with no asynchronous clear, so it acts
only at ``dl_clk`` edges and needs that clock running, for at least eight
edges while it is low. Their minimum length
and their effect are given in the Fieldfare-HPF Interface Specification,
section Resets. Inside the block each reset pin reaches its synchronizers
within one ``core_clk`` period. In scan shift ``test_mode`` bypasses the
synchronizers and the pins drive the flops directly, so the tester times
them like any other input and must hold both high while shifting.

Scan chains
===========

The chain lengths below are those of the chain file handed off with run
r52's views of both outlines.

Every register is a scan flip-flop except the two stages of each
synchronizer and reset synchronizer, which stay plain so that no scan
multiplexer sits in a crossing. There are 16 chains with 8,645 flops in
all. Chains 0 to 14 hold the ``core_clk`` flops, including those behind
the head buffers' clock gates, and chain 15 holds the ``dl_clk`` flops, so
no chain crosses clocks and no lockup latch is needed. No chain ends on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input, output
     - Length (flops)
   * - 0 to 2, 4 to 6, 8 to 10, 12 and 13
     - ``core_clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 547
   * - 3, 7, 11 and 14
     - ``core_clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 548
   * - 15
     - ``dl_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 436

In shift, ``scan_en`` and ``test_mode`` are held high and both resets
high (inactive). ``scan_en`` selects the scan input of every flop and also
opens every clock gate. A bit applied to ``scan_in[i]`` at one rising edge
of the chain's clock appears on ``scan_out[i]`` after as many rising edges
as the chain has flops. The constraints hold ``scan_en`` and ``test_mode``
constant in both modes, so neither timing view has an arc on them. They
must change only while both clocks are stopped.

The chains are stitched by location after global placement
(``flow/scan_stitch.tcl``). The ``core_clk`` flops are cut into 15 columns
of equal count from west to east, chain i takes the i-th column, and each
chain runs south and back north so that both its ends lie at the north
edge near the scan pins. The hand-off holds the order of every chain in
``scan_chains.txt``, one line per flop (chain, position, clock, instance).
The reduced outline implements the frozen netlist and so keeps the base's
chains. Its chain file is copied from the frozen netlist's rather than
stitched afresh, and in run r52 it is identical to the base's. In that
run sign-off's frozen check of the reduced outline found no change of
logic against the frozen netlist.

``scripts/checks/scan_shift`` simulates a stitched database or netlist in
Icarus with the kit's cell models and the SRAM model. It shifts the
pattern 0011, then 0101, through every chain and fails unless each
``scan_out`` returns it at exactly the chain file's length:

.. code-block:: sh

   R=build/flow-base/results/sky130hd/fieldfare_hpf/base
   scripts/checks/scan_shift $R/6_final.odb $R/scan_chains.txt

On the routed databases of both outlines of run r52 all 16 chains passed
at the lengths above.

Supplies and IR drop
====================

The block has one supply pair, ``VDD`` and ``VSS``, which also feed the
SRAMs' ``vccd1`` and ``vssd1``. The supply pins are the ends of the met5
straps at the west and east die edges, squares of 1.6 x 1.6 um. ``VSS``
pins start at y = 23.68 um and ``VDD`` pins at 37.28 um, each on a 27.2 um
pitch, so the two nets alternate every 13.6 um up each edge. The top must
meet them with met5 straps on the same pitch from outside the die edge.

Static drop is judged at ``ss_100C_1v60`` from ideal supplies at these
pins, with 3 mW for each SRAM. The block's share of the chip's drop budget
is 3% of the supply on each rail (48 mV at 1.60 V), and the drop of the
top's grid up to the pins comes on top of it.

.. list-table::
   :header-rows: 1

   * - Outline
     - Power at ss
     - Drop on ``VDD``
     - Drop on ``VSS``
     - Worst place
   * - base (r52)
     - 110.3 mW
     - 0.34% (5.46 mV)
     - 0.33% (5.34 mV)
     - bank 3's macro
   * - reduced (r52)
     - 110.8 mW
     - 0.34% (5.50 mV)
     - 0.34% (5.38 mV)
     - bank 3's macro

The power comes from the testbench's workload run, in which every port is
backlogged and the serializer word leaves every cycle. That is about 69 mA
at 1.60 V.

Hand-off views
==============

The views handed off now are those of run r54 for both outlines, with the
merge links. The ranges and totals quoted in this section were measured
on run r33's views and have not been measured again.

``make handoff VARIANT=base`` (or ``reduced``) writes the views of a routed
outline into ``build/handoff-VARIANT``. It takes the flow's final database,
GDS, pin file and scan chain file, and runs the flow first only when one of
them is missing. The final database is the ECO round's when that round
closes with timing no worse than the router's, and the router's otherwise
(``5_5_eco.choice`` says which). In run r52 the base took the last
repeaters round's database (setup +0.417 ns, hold +0.045 ns, no slew pin
on the flow's extraction, against the router's +0.262 ns, +0.027 ns and 68
pins) and the reduced outline the timing round's (+0.099 ns, +0.053 ns
and 43 pins, against +0.139 ns, +0.031 ns and 116), its last repeaters
round having given -2.890 ns of setup.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fieldfare_hpf.gds``
     - layout with fill and the SRAM macros, top cell ``fieldfare_hpf``
   * - ``fieldfare_hpf.lef``
     - abstract of the die's size, with every pin and an obstruction over
       the whole die on each layer from the wells to met5
   * - ``fieldfare_hpf.v``
     - final netlist for timing and simulation, with every logic cell,
       buffer, antenna diode and scan connection, but no fill or tap cells
   * - ``fieldfare_hpf_pg.v``
     - the same netlist with supply connections and every cell, for LVS
   * - ``fieldfare_hpf_MODE_CORNER.lib``
     - timing view of mode ``func`` or ``shift`` at ``ss_100C_1v60``,
       ``tt_025C_1v80`` or ``ff_n40C_1v95``
   * - ``fieldfare_hpf_CORNER.spef``
     - parasitics of the routed block at that corner
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints by mode, as sign-off reads them
   * - ``fieldfare_hpf_VARIANT.pins``
     - pin file
   * - ``scan_chains.txt``
     - order of every scan chain
   * - ``SHA256SUMS``
     - checksum of every file above

Timing views
------------

Each timing view is written in an openroad session of its own, with only
its corner's libraries loaded. With several corners in one session the
fast view takes the slow corner's clock-to-output delays and hides hold
misses at the top. The view is made from the mode's SDC without its
``set_driving_cell``, which the model would otherwise count into every
arc, and without source latency, so the integrator's drivers and tree are
counted once. Its area is the die's area.

The views carry the arcs of 498 inputs, 66 outputs and both clocks. The
64 reserved ``cl_data`` bits (22:19 of each port) are never read and have
no arc, and neither have ``scan_en`` and ``test_mode``. The shift views
add hold arcs on the two reset pins, which the functional mode leaves
asynchronous.

The views have no derates and no clock uncertainty, because OpenSTA's
``write_timing_model`` ignores ``set_timing_derate``. The block's own 5%
OCV on a port path is therefore missing from the setup and hold arcs. It is
about 5% of the port's data delay plus 5% of the insertion delay. For
``cl_data[0]`` in the base of runs r30 and r33 the view gives a setup of
-1.71 ns at ss where the derated path needs -1.45 ns, and a hold of
2.09 ns where it needs 2.35 ns. At ff the difference is 0.10 ns on both.
On outputs the top's own cell derate on the view's clock-to-output arcs
makes up for it.
The port budgets above include the block's OCV, so a top that meets the
budgets meets the block's sign-off. A top that times the inputs by the
views alone should keep about 0.3 ns at ss and 0.1 ns at ff on each input
for it.

Parasitics
----------

The SPEF of each corner is extracted as sign-off extracts it, with the
kit's OpenRCX rules for that corner (max at ss, nominal at tt, min at ff)
and the kit's nominal via resistances, which the platform's technology LEF
does not give. The corners differ in the resistance and capacitance of
every wire. The via resistances are the same in all three. The flow's own
extraction has a single rule set and so cannot tell the corners apart.

.. list-table::
   :header-rows: 1

   * - Outline
     - Nets
     - Wire capacitance at ss, tt, ff
   * - base (r33)
     - 37,761
     - 477.8, 442.7, 395.3 pF
   * - reduced (r33)
     - 38,067
     - 478.6, 443.0, 394.8 pF

These totals equal sign-off's figures for the same databases. In run r30
the base's netlist, ss SPEF and ``func.sdc`` read into OpenSTA give
sign-off's worst functional setup slack of -1.00 ns and a hold slack of
+0.32 ns at ss, and a hold slack of +0.053 ns at ff with the ff SPEF. The
base's views of run r33 are the same files but for the SPEF dates. The
reduced outline's views of run r33 have not been read back this way. For
them sign-off gives a functional setup slack of +0.007 ns and a hold slack
of +0.134 ns at ss, and a hold slack of +0.047 ns at ff.

Constraints
-----------

``func.sdc`` and ``shift.sdc`` are the files that sign-off reads, copied
unchanged. To read them as sign-off does:

* set ``::clock_tree_built`` to 1, so that the clocks are propagated,
* set the environment variable ``SIGNOFF_ROLE`` to ``slow``, ``typical``
  or ``fast``, so that the SRAMs get the derates of that corner alone,
* leave ``FLOW_FREE_TEST_PINS`` unset, since only the flow sets it,
* read the SPEF before the SDC.

Each file sources ``/opt/signoff/sdc.tcl``, which sign-off installs, for
``at_mean_arrival``. That procedure names the register nearest the mean
arrival as the reference pin of every port delay.

Estimates
=========

The SRAM has a timing view at the typical corner only. The constraints
scale its delays by the standard cells' median ratio between corners (1.68
from tt to ss and 0.66 to ff) and add a 10% derate on each side, so every
slack on a path that starts or ends at an SRAM is an estimate at ss and
ff. The read path, which has half a period from the falling edge, is the
one to watch. The SRAM's power is only what its Liberty and the 3 mW per
macro give, so the power and the IR drop above are estimates too. The
timing views' port arcs start or end at registers and never pass through
an SRAM, so they do not rest on its typical view.
