=====================================================================
r20: clock buffers at their loads, port buffers at pins, diodes, ECO
=====================================================================

The base from r18's floorplan through placement, the trees, global and
detailed routing, the ECO stage, fill and GDS with the flow of commit
``42243c1`` (stage by stage on 7 threads through the same ORFS targets,
then the ECO stage's two sessions as ``make eco`` runs them), and the whole
sign-off with ``--record``. New against r18: scan inputs buffered at their
pins, port buffers placed at their pins before the repair, clock leaf
buffers and the buffers above them at the centre of their loads, antenna
repair by jumpers then diodes after global routing, removal delay cells,
and the ECO stage in its second form.

.. image:: r20-base-routed.png

.. code-block:: text

   placement        527 port buffers placed at their pins
   tree             115 clock buffers moved to the centre of their loads; setup +0.11,
                    hold +0.10 ns after the tree (placement RC); removal 0.15 ns everywhere
   global route     265 overflow (allowed residue); repair: 185 slew violations, 294
                    buffers; 62 setup endpoints, WNS -1.02 ns left; 96 hold buffers
   antennas         658 violations; jumpers on 202 nets, then 1,412 + 424 + 200 + ...
                    diodes over five rounds; 19 left at global route
   detailed route   0 violations (grt and drt 25 minutes on 7 threads)
   ECO              29 setup endpoints, 67 cells sized up; 9 hold endpoints, 7 delay
                    cells; 52 cells changed, 111 nets routed again to 0 violations

   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 24 passed;
     open: antenna, slack, clocks, electrical
   PASS  design size structure bench grid placement macros crossings equiv parasitics
   PASS  corners coverage mutants gatesim routing constrained power sdc exceptions ir rtl
   PASS  lvs (10 of 10, 401 s)  drc (3 of 3, 569 s)  goals
   OPEN  slack       setup/func/ss -1.428 ns, g_level1[5] count[0] to second[4];
                     22 of 17,320 endpoints; hold met (+0.067 ns at ff), removal met
   OPEN  clocks      slew/tt 473 ps at g_bank[5] read control end_queue[0][2] CLK,
                     1 of 8,439 pins (r18: 1,242 ps, 69 pins); port skew met
   OPEN  electrical  slew/ss 532 pins, worst at antenna diodes (3.59 ns);
                     capacitance/ss 17 pins; port_buffers passes
   OPEN  antenna     68 nets (r18: 401)

   own_checks base: scan_shift pass, xprop pass, clock_tree slow and fast pass,
     floorplan MISS: the eight macros PLACED, not fixed (utilization 41.5%)

Figures: 40,839 placed cells, 508,620 um2 of cells (signoff), wire 2.477 m,
power 108.9 mW, static drop 0.34% (5.4 mV), core_clk mean arrival 4.24 ns
and skew 1.31 ns at ss (r18: 2.28 ns), port skew 0.56 ns.

Read from the reports:

* The diodes loaded the nets they sit on after the repair of slew and
  capacitance had run, so slew pins at ss rose from 335 to 532, worst at
  diodes. The flow now repairs slew and capacitance again after the
  antenna repair, with a 20% margin (run r21).
* The ECO stage locked every unchanged cell around legalization and then
  set them all to PLACED, macros included; the floorplan check caught it.
  Each cell now gets its own status back.
* The worst setup path is still the round trip from level-1 node 5 in the
  east strip through level-2 node 2 in the hub, ending in a hold delay cell.
