=============================================================
r17: repair on global-route parasitics, on r16's tree
=============================================================

r16's worst path (setup -2.43 ns at ss) ran from level-1 node 5 in the east
strip to level-2 node 2 in the hub and back. Read on r16's database and
signoff's extraction at ss, its slowest stage was one routed wire of 4.4 mm
(1,803 um on met1, 1,015 on met2, 1,288 on met3, 259 on met4) for 1.77 mm
between its pins, 0.86 pF, with 2.56 ns of wire delay and 4.88 ns of slew
at its load. The flow had buffered that net on placement estimates and then
repaired nothing after routing (``SKIP_INCREMENTAL_REPAIR``), so no repair
ever saw the routed length or its layers.

This run took r16's tree database (``4_cts.odb``) through the flow's global
route with the repair after it switched on: repair_design and repair_timing
on global-route parasitics, each followed by detailed placement and an
incremental route of the changed nets. The wrapper in
``flow/global_route.tcl`` gives those incremental routes the main route's
allowance for the macro-edge residue; with it they took 11 to 12 seconds
each, where an earlier attempt without it had not ended in 15 minutes.

.. code-block:: text

   global_route (main)     overflow 232, 3,256,613 um, 126 s
   repair_design           189 slew violations; 257 buffers on 236 nets, 121 resized, 111 s
   repair_timing (setup)   96 endpoints, worst -2.245 ns; 16 left
   repair_timing (hold)    266 endpoints, worst -0.128 ns; 326 hold buffers, all met with 0.10 ns margin
   stage                   10 min 11 s on 7 threads

The worst path left at setup was not a core_clk path but ``dl_data[13]``
into ``u_downlink_rx/word[13]``, under a 12.475 ns bound that the
functional SDC does not set. The flow's floorplan SDC had two exceptions
that the functional SDC does not have: ``set_max_delay 12.475
-ignore_clock_latency -from [get_clocks dl_clk]`` and ``set_false_path -hold
-from [get_clocks dl_clk]``, with no endpoint. They are what is left of the
bound and the hold waiver into the FIFO's read register once the scan
replacement has swapped that register's flops: the timer drops the swapped
pins from the exceptions, and an exception with no endpoint covers every
path from its start. Shown on the synthesized database by reading the SDC,
running ``scan_replace`` and writing the SDC again (one such line each,
none naming ``event_word``). Every run of the flow so far carried them, so
its repairs bounded all dl_clk paths to half their period and never
repaired hold on a dl_clk path. Signoff reads the SDC itself and was not
affected. ``flow/scan.tcl`` now resets the exceptions from dl_clk after the
replacement and reads the SDC again; r18's floorplan SDC has neither line
and names all 45 ``event_word`` pins in both exceptions.

The worst core_clk path after this repair was -0.92 ns, from bank 5's read
port at the falling edge to a register of port 10's head buffer: the
head-buffer registers of ports 10 and 11 lie in two groups 750 um apart on
either side of the east column's middle bank, and one net to both groups
had 2.9 ns of slew after the incremental route.

Kept for r18: the repair after global routing (``flow/config.mk``), the
exception fix, the removal checks of the shift mode in the flow's SDC
(``constraints/func.sdc``, only when the flow reads it), and the clock leaf
buffers moved to their registers (``flow/clock_leaves.tcl``, see r18).
This run was not routed further. Database: ``build/trial-g1`` (not kept).
