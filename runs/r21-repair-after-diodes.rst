=====================================================================
r21: slew repair again after the antenna diodes
=====================================================================

r20's tree database routed again with the flow of commit ``02db50f``: after
the antenna repair (jumpers, then diodes) repair_design runs once more on
global-route parasitics with a 20% margin on slew and capacitance, and the
changed nets are routed again. A first attempt that started the
incremental route before that repair had not finished its first 1,000 nets
after ten minutes and was stopped; the repair now runs first, as the flow's
own repairs do.

.. code-block:: text

   antennas         jumpers and diodes as in r20 (1,412 + 424 + 200 + 140 + 104 ...)
   repair           322 slew violations after the diodes; 211 buffers on 230 nets
   detailed route   0 violations
   ECO round        34 setup endpoints, 8 hold endpoints, 1 removal delay cell;
                    56 cells changed, 125 nets routed again; the detailed route
                    stopped on two reset pins of untouched flops without an access
                    point (DRT-1231: u_config/watermark[62], u_page_packer/ser_data[17])

Sign-off of the routed database without the ECO round (r21n, ``--record``):

.. code-block:: text

   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 24 passed;
     open: antenna, slack, clocks, electrical
   PASS  routing, drc (3 of 3), lvs (10 of 10), and the rest as in r20
   OPEN  slack       setup/func/ss -2.081 ns, g_port[10] ingress occupancy[4] to bank 5's
                     din0[6]; 59 of 17,320 endpoints; hold at ff +0.002 ns; removal
                     in shift -0.62 ns (no ECO round to mend it)
   OPEN  electrical  slew/ss 97 pins (r20: 532), worst g_port[11] head buffer entry 3
                     value[3] SCD 6.6 ns; capacitance/ss 1 pin
   OPEN  clocks      slew/tt 493 ps on 1 of 8,439 pins (the same leaf as r20)
   OPEN  antenna     79 nets

   own_checks base: scan_shift, xprop, clock_tree slow and fast pass; floorplan
     MISS: the west region built at 70.3% against its 70% budget

Figures: 41,043 placed cells, 512,567 um2 of cells, wire 2.489 m, power
109.3 mW, static drop 0.34% (5.4 mV), core_clk skew 1.39 ns at ss.

The repair after the diodes removes most slew misses (532 to 97) but costs
setup: its buffers on the SRAM write-data nets of bank 5 lengthen the path
from port 10's ingress, and without the ECO round the removal miss is back.
The ECO stage was then given a retry for DRT-1231: the nets of the named
pins' cells lose their wires, are routed again globally, and the detailed
route runs again. On r21 the retry ran past the error but ended at 609
violations (shorts on met2 and met4) after all its iterations, 38 minutes
in all on 4 threads, so that database is not used. The ECO stage now counts
the violations in its router report (609 on this report, 0 on r20's) and
stops without writing a database when any are left; ``make eco`` then
keeps the router's database, says so, and writes ``5_5_eco.failed``.
