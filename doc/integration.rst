=====================================
Fieldfare-HPF Integration Notes
=====================================

``fieldfare_hpf`` is delivered as one flat sky130hd block in two outlines,
base and reduced, built from the same frozen netlist. Integrators get the
block's ports and pin positions, its two clocks, 16 scan chains and the
hand-off views of each outline: GDS, LEF, Liberty, netlist, SPEF and SDC.
The ports and their behaviour are specified in the Fieldfare-HPF Interface
Specification. The pin file of each outline lists every pin with its edge,
layer and centre, west and east pins from the south and north pins from
the west.

Pins
====

Cluster inputs and throttles are on the west edge, the serializer word on
the east edge, and the downlink, clocks, resets and test pins on the north
edge. West and east pins stay below 70% of the reduced edge, so they have
exactly the same coordinates in both outlines. North pins keep their order
and x position and move down with the north edge of the reduced outline.
``scripts/checks/pins_match.tcl BASE.odb REDUCED.odb`` compares the two
databases and fails on any difference.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Sinks
   * - ``core_clk``
     - 80.16 MHz (12.475 ns)
     - 25 MHz (40 ns)
     - every register but the downlink side, and both clock pins of each SRAM
   * - ``dl_clk``
     - 40.08 MHz (24.95 ns), asynchronous to ``core_clk``
     - 25 MHz (40 ns)
     - downlink decoder, counters and the FIFO write side

``scripts/checks/clock_tree.tcl DATABASE.odb CORNER [SDC] [SPEF]`` reports
the insertion delay, skew and worst clock-pin slew of both trees at one
corner (``slow``, ``fast`` or ``typical``) per run. It fails when a pin
of either tree is over the SDC's ``set_max_transition``, or over 150 ps at
the typical corner. Without a SPEF it estimates wires from the placement.

Scan chains
===========

Every register is a scan flip-flop except the two stages of each
synchronizer and reset synchronizer (16 flops), which stay plain so that
no scan multiplexer sits in a crossing. There are 16 chains. Chains 0 to
14 hold the ``core_clk`` flops, including those behind the head buffers'
clock gates, and chain 15 holds the ``dl_clk`` flops, so no chain crosses
clocks and no lockup latch is needed. No chain ends on a synchronizer's
first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input, output
     - Length (flops)
   * - 0 to 13
     - ``core_clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 686 each
   * - 14
     - ``core_clk``
     - ``scan_in[14]``, ``scan_out[14]``
     - 687
   * - 15
     - ``dl_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 436

The lengths follow from the flop counts alone (10,727 scan flops), so they
are the same in both outlines. The order within a chain follows the
placement and is different in each outline.

In shift, ``scan_en`` and ``test_mode`` are held high. ``scan_en`` selects
the scan input of every flop and also opens every clock gate, and
``test_mode`` passes the reset pins straight to the flops, so both resets
must be held high (inactive) while shifting. A bit applied to
``scan_in[i]`` at one rising edge of the chain's clock appears on
``scan_out[i]`` after as many rising edges as the chain has flops.

How the chains are stitched
---------------------------

The RTL declares the scan ports with ``scan_out`` tied low. The floorplan
step turns every register into its scan twin, and the chains
are stitched by ``flow/scan_stitch.tcl`` after global placement, before
the placement's design repair, so that repair buffers the new nets and
detailed placement legalizes what it adds.

The ``core_clk`` flops are sorted from west to east and cut into 15 slices
of equal count, one column of the die each, and chain i takes the i-th
column from the west, in the order of the ``scan_in`` pins. Each chain
walks south through the western half of its column and back north through
the eastern half, zigzagging across each half in bands, so that both of its
ends lie at the north edge near the scan pins. The ``dl_clk`` flops of the
north-west form chain 15 by the same walk. Each flop's clock is found by
tracing its clock pin back through buffers and clock gates to the port.
The tie cell that held each ``scan_out`` low is removed, and the output is
driven through a buffer from the last flop of its chain. The script writes
the order of every chain to ``scan_chains.txt`` in the flow's results
folder, one line per flop (chain, position, clock, instance).

On the base placement the stitched chains add about 202 mm of wire by a
Manhattan estimate, of which about 38 mm run between the scan pins at the
west end of the north edge and the chains' ends. Design repair then added
272 more buffers than the same step without chains.

Scan shift test
===============

``scripts/checks/scan_shift`` writes a netlist from a stitched database
without supplies or physical-only cells, and simulates it in Icarus with
the kit's functional cell models (unit delay on flops and latches) and the
SRAM model:

.. code-block:: sh

   R=build/flow-base/results/sky130hd/fieldfare_hpf/base
   scripts/checks/scan_shift $R/6_final.odb $R/scan_chains.txt

Any database from the stitched placement on can be used, since later steps
add buffers but no flops. A netlist (``.v``) can be given in place of the
database. The test holds ``scan_en`` and ``test_mode`` high, pulses both
resets, runs both clocks at 25 MHz with ``dl_clk`` a quarter period behind,
and shifts into every ``scan_in`` the pattern 0011 repeated, then 0101,
each longer than the longest chain. It then finds the one delay at which
each ``scan_out`` returns the whole pattern and compares it with the chain
file. A chain passes only when the measured length equals its length in
the chain file. A broken chain, for example a flop whose scan input was
cut, passes an unknown value along and fails. The run takes about two
minutes and leaves its logs in ``build/checks/scan_shift``.

On the base placement with the chains stitched every chain returned the
pattern at its length in the chain file (686, 687 and 436 flops), and a
copy of that netlist with the scan input of one flop of chain 7 cut failed
on chain 7 alone.

Hand-off views
==============

``make handoff VARIANT=base`` (or ``reduced``) writes the views of a
routed outline to ``build/handoff-VARIANT``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fieldfare_hpf.gds``
     - layout with fill, from the flow's final step
   * - ``fieldfare_hpf.lef``
     - abstract with pins and routing obstructions on met1 to met4
   * - ``fieldfare_hpf.v``
     - final netlist, with every buffer and scan connection
   * - ``fieldfare_hpf_CORNER.lib``
     - timing view at ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``, each written in a session of its own
   * - ``fieldfare_hpf_CORNER.spef``
     - parasitics of each corner's session
   * - ``func.sdc``, ``shift.sdc``
     - constraints by mode
   * - ``fieldfare_hpf_VARIANT.pins``
     - pin file, with each pin's edge, order, layer and centre

Each timing view is written with only its own corner loaded, because with
several corners in one session the fast view takes the slow corner's
clock-to-output delays and hides hold misses at the top. The views carry
no source latency and assume ideal input drive, so the integrator's own
clock tree and drivers are counted once. The kit's extraction rules for
this flow have one RC corner, so the three SPEF files have the same
resistances and capacitances and differ only in name.
