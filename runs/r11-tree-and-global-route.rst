=====================================================
r11: clock trees and global routing of both outlines
=====================================================

Both outlines were taken from r10's floorplan (v3) through the clock tree
and global routing with the flow as committed. The base was placed from
scratch; the reduced outline started from r10's placement.

Clock tree
----------

The first build kept the tree builder's defaults. It gave the 16 SRAM
clock pins and the 64 head-buffer clock gates a macro tree of their own,
clustered in fours over up to 1,417 um, and the SRAM pins arrived between
3.99 and 6.68 ns at ss against a register mean of 4.71 ns (base). The
second build detached the SRAM pins and hung them on the nearest register
leaf after the tree, but the gates' tree then broke the slew limit on 7
pins (0.758 ns against 0.75 ns). The third, kept, also clusters the gates
within 250 um and builds the tree with the default routing rule. A
``clkbuf_16`` at each clock pin now drives the wire to the tree's root.

.. list-table:: ``scripts/checks/clock_tree.tcl`` on the kept tree, placement parasitics
   :header-rows: 1

   * - outline, corner
     - core_clk arrival min / mean / max (ns)
     - SRAM pins (ns)
     - worst slew (ns)
     - dl_clk spread (ns)
   * - base, ss
     - 3.123 / 4.106 / 4.792
     - 3.766 to 4.422
     - 0.649
     - 0.105
   * - base, ff
     - 1.255 / 1.647 / 1.879
     - 1.514 to 1.784
     - 0.383
     - 0.045
   * - reduced, ss
     - 3.231 / 4.122 / 4.671
     - 3.672 to 4.411
     - 0.512
     - 0.134
   * - reduced, ff
     - 1.297 / 1.663 / 1.852
     - 1.483 to 1.789
     - 0.273
     - 0.054

Hold repair after the tree inserted 924 buffers in the base and 917 in the
reduced outline, against 1,482 with the gates' default clustering and
1,509 in r05's tree. With ``flow/report_timing.tcl`` (sign-off SDC, one
corner loaded) the base had +0.05 ns of setup at ss and -0.03 ns of hold at
ff, and the reduced outline +1.75 and -0.05 ns. The base's worst setup
path runs from bank 4's read control through level-1 node 4 to a head
buffer's read select, with 1.1 ns of repeaters inside the read control. The
hold misses are ``dl_data`` and ``scan_in[15]`` straight into ``dl_clk``
flops: with both corners in one session, the flow's port budgets follow
the slow corner's mean arrival, so its repair did not see them.

Global route
------------

.. code-block:: text

   base     met1 51 | met2 221 | met3 57 | met4 85 | total 414
   reduced  met1 151 | met2 287 | met3 142 | met4 71 | total 651

.. list-table:: Overflow of the final congestion report by place
   :header-rows: 1

   * - place
     - base
     - reduced
   * - gcells across a macro's long edge
     - 212
     - 201
   * - over a macro
     - 85
     - 292
   * - hub
     - 27
     - 54
   * - channels, gaps and strips
     - 30
     - 30

About 200 of the overflow in each outline lies in the gcells that cross a
macro's long edge, where every vertical track is counted as blocked and
each net to a pin on that edge adds one. Over the macros the overflow is
where the hub meets channels A and B (bank 3's west edge) and above
bank 1, whose N channel in the reduced outline also carries bank 4's write
bus. Per channel the rest is small: S 7, A 2, N 1 in the base.

The flow's incremental global routes after repair and after antenna
repair (1,924 diodes in the base, 1,470 in the reduced outline) ran for
over 15 minutes each on that residue without ending, and the flow stopped
on GRT-0116 in the power recovery's incremental route. Global routing now
allows the residue, slew, capacitance and timing are repaired by the ECO
stage on the routed database, and antennas after detailed routing.

Detailed routing trial
----------------------

To judge the residue before committing the flow to it, the base's tree
was routed globally and then in detail in a scratch session (6 threads,
at most 20 iterations):

.. code-block:: text

   iteration   0       1       2       3      4    5    6    7    8
   violations  31,409  16,144  15,022  2,450  564  212  187  163  130
