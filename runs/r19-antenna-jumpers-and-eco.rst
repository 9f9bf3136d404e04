=====================================================================
r19: antenna jumpers after global routing; the ECO stage on the wires
=====================================================================

r18's tree database (``build/trial-r18``, the same flow as r18's clean
checkout up to the tree) was routed again with the antenna repair after
global routing switched on, giving ``repair_antennas`` only jumpers
(``-jumper_only -allow_congestion``). Then the rewritten ECO stage ran on
the routed database, twice. Sign-off ran only its timing, electrical,
clock, antenna, parasitics and routing checks on these databases
(``--only``), not DRC or LVS.

Antenna jumpers
---------------

.. code-block:: text

   global route     443 antenna violations; 141 jumpers on 130 nets; 321 left,
                    unchanged over the next four rounds (338 pins)
   detailed route   0 violations after 30 minutes on 7 threads
   signoff antenna  325 nets (r18 without jumpers: 401)
   signoff slack    setup/func/ss -1.045 ns (27 endpoints);
                    removal/shift/ss -0.674 ns at u_core_reset_sync (2 endpoints)
   signoff clocks   slew/tt 1,248 ps (67 pins); port_skew/shift/ss 1.385 ns
   signoff electrical  slew/ss 312 pins (ser_data[6] 5.28 ns); capacitance/ss 9 pins

The jumpers cost the router nothing, but fix under a third of the nets.
The rest need diodes, which the next run adds after the jumpers with a
20% ratio margin. The removal miss, which r18 did not have, was left by
the flow's repairs although the flow's SDC shows the check (r17); the ECO
stage's hold repair on extracted parasitics mended it (r19e). So as not to
depend on that, ``flow/removal.tcl`` now puts delay cells ahead of any
reset or set pin with less than 0.15 ns of removal slack, after the tree
and in the ECO stage.

ECO stage, first form (r19e)
----------------------------

Extraction of the routed database in its own session, then one session with
both corners on that extraction: repair_design, setup and hold repair,
legalization of the new and resized cells only, the wires of the nets on
them destroyed, an incremental global route and a detailed route.

.. code-block:: text

   repair_design     137 slew and 23 capacitance violations; 32 buffers on 158 nets
   setup             2 endpoints; 3 cells resized
   hold              9 endpoints; 8 delay cells
   routed again      73 cells new or resized, 165 nets; detailed route to 0 violations
   signoff slack     setup/func/ss -16.19 ns (366 endpoints); hold met (+0.036 ns);
                     removal met
   signoff electrical  g_level3[1] wire15607 (clkbuf_1) driving 1,059 fF, 21 ns of slew

The incremental route works: 165 nets routed again around the wires that
stay, to 0 violations, and hold and removal were met afterwards. But
repair_design sized its wire repeaters on nets whose new pieces had no
parasitics in the extraction, and a ``clkbuf_1`` came to drive 1 pF. The ECO
stage now leaves wire repeaters out and repairs setup by sizing and pin
swaps only (second form, r19f below and r20).

ECO stage, second form (r19f)
-----------------------------

Setup by sizing and pin swaps, hold and removal by delay cells, on the same
routed database and extraction.

.. code-block:: text

   setup             9 endpoints on the flow's extraction; 8 cells sized up, 1 pin swap
   hold              8 endpoints; 7 delay cells
   removal           2 reset pins of the reset synchronizer; 1 delay cell
   routed again      15 cells new or resized, 38 nets; detailed route to 0 violations
   signoff slack     setup/func/ss -0.762 ns (22 endpoints; r19 before the ECO: -1.045, 27);
                     hold met (+0.073 ns); removal met
   signoff routing   pass (0 violations)
   signoff antenna   325 nets; electrical 302 slew pins at ss (r19: 312)

This form improves every timing figure it touches and leaves the routing
clean, so ``make finish`` now takes the ECO stage's database. The worst
setup path is the same (level-1 node 5 to level-2 node 2 and back, with the
hold delay cell at its end), and the ECO leaves it: sizing alone does not
recover the wire. ``insert_buffer`` stopped with a segmentation fault in
this session when it put in the removal delay cell, so ``flow/removal.tcl``
makes that cell with odb calls.
