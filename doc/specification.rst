===========================================
Fieldfare-HPF Specification
===========================================

Fieldfare-HPF is the heartbeat packet former of the TPC front-end link ASIC.
It takes zero-suppressed clusters from the chip's 16 digitizer groups and
turns them into the fiber's continuous-readout stream. Every cluster is
written into its port's region of an SRAM bank, read back into a small head
buffer, merged in time order by a four-level tree and packed into fixed
8 KB link pages that leave at one 32-bit word per core cycle. A timing unit
closes a heartbeat frame on every downlink trigger, and the downlink also
carries the configuration.

The block is one flat level, ``fieldfare_hpf``, in sky130hd at 80.16 MHz.
It is implemented twice from one frozen netlist: in the base outline, and
in a reduced outline whose north edge is about a twentieth of the height
lower. What is seen at the ports is specified in the Fieldfare-HPF Interface
Specification. This document is the plan of the implementation.

Data flow
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Job
     - Region
   * - ``hpf_ingress``
     - 16
     - input register, port number into the word, drop rules, two-word
       skid, occupancy and throttle, accepted count and boundary queue
     - west strip
   * - ``hpf_pair_arbiter``
     - 8
     - round robin of a port pair and its data select, one 34-bit write
       bus to each bank
     - west strip, between the pair's ingress units
   * - ``hpf_bank_write``
     - 8
     - the two region address counters, stepped by the write strobe
     - beside the bank's write pins
   * - ``hpf_bank_ram``
     - 8
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - macro
   * - ``hpf_read_control``
     - 8
     - read pointers, frame-end queues, read scheduling between the pair's
       head buffers, markers, leaf subtree flags
     - hub for the west and centre columns, east strip for the east column
   * - ``hpf_head_buffer``
     - 16
     - ``HEAD_DEPTH`` entries of 33 bits, one clock gate per entry
     - with its read control
   * - ``hpf_merge_node``
     - 15
     - two-entry output buffer, compare, select and pop, subtree flag
     - level 1 with its read control, the rest in the hub, except where
       both inputs come from the east column
   * - ``hpf_merge_link``
     - 2
     - credit-based link of three entries from an east-strip node to its
       parent in the hub (level-1 node 5, level-2 node 3)
     - send half by the child, receive half by the parent
   * - ``hpf_page_packer``, ``hpf_crc32``
     - 1
     - header, payload, padding and trailer, CRC-32, output register
     - hub, beside the root
   * - ``hpf_timing_unit``
     - 1
     - frame-record store, frame close, page and frame numbers
     - hub
   * - ``hpf_downlink_rx``, ``hpf_downlink_fifo``
     - 1
     - word decode, bunch-crossing and orbit counters in ``dl_clk``,
       dual-clock FIFO of events into ``core_clk``
     - north-west
   * - ``hpf_config``
     - 1
     - link ID, port enables, watermarks
     - west strip, north of the ports
   * - ``hpf_sync``, ``hpf_reset_sync``, ``hpf_clock_gate``
     - many
     - wrappers of the synchronizers, reset synchronizers and clock gates
     -

Ports 2b and 2b+1 form pair b and share bank b. Each pair has its own
write bus, read control and level-1 merge node, so a bank is a slice of the
design from the west strip to the first merge level.

Latency
-------

Latency is counted in core clock edges from the edge that samples a
cluster on ``cl_data``. The requirements bound it at 13 edges for a cluster
that meets no contention, outside a header, and that is the figure the
testbench reports (``FIGURE latency_cycles``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - ingress input register
   * - 1
     - SRAM write; the pair's round robin and data select sit in the west
       strip before it
   * - 2
     - write event registered at the read control
   * - 3
     - SRAM read address
   * - 4
     - head buffer
   * - 5 to 8
     - merge levels 1 to 4, and one more edge on a path through a link
   * - 9
     - packer
   * - 10
     - output register, so the word is sampled at edge 11

A cluster from banks 0 to 4 is sampled at edge 11 and one from banks 5 to
7, which passes one link, at edge 12. A word whose pair partner writes at
the same edge or the edge before waits up to two edges more at the write
port, so such a cluster is sampled by edge 14 on ports 10 to 15 and by edge
13 elsewhere. The testbench measures and reports both cases. Traffic on the
other ports has no latency bound, since a cluster then waits in the tree
behind smaller keys.

Until run r33 the specification also held the conflict case to 13 edges,
so no register could be added for wire delay. The base then missed setup by
1.0 ns at ss on one loop, the pop of level-1 node 5 in the east strip by
level-2 node 2 in the hub, which crosses the die twice in a cycle (runs r20
to r33). The links below cut that loop and the one of level-2 node 3 to
level-3 node 1, at the cost of one edge on banks 5 to 7. The other long
paths (west strip to the macros, macros to the hub, hub to the east strip)
still close as single register-to-register paths.

Memories
========

Each bank is one ``sky130_sram_2kbyte_1rw1r_32x512_8``. Port 0 of the
macro only writes (``wmask0`` tied high, ``dout0`` unused) and port 1 only
reads. Address bit 8 selects the port's region (port 2b+1 has region 1)
and bits 7:0 index a circular buffer of 256 clusters.

A port sends at most one word per bunch crossing, so a pair needs at most
one write a cycle on average. Two words of one port can still arrive on
consecutive edges across a crossing boundary, and the partner can do the
same, so each ingress holds its input register and a two-word skid. The
worst case is both ports sending at the second half of one crossing and the
first half of the next: four words in two cycles, written over four edges,
so the last waits two edges and the skid never holds more than one word
while the rule is kept. A port that breaks the rule fills its skid, and the
word that finds it full is dropped and flagged.

The macro latches its inputs at the rising edge and writes on the falling
edge. Its read data leaves after the falling edge and is captured by the
head buffer on the next rising edge, which leaves half a period (6.24 ns)
for the macro's access, the wire to the head buffer and its setup. The
macro has only a typical timing view, so the constraints derate its delays
by the typical-to-slow ratio of the standard cells as well as the 10%
typical-view derate, to avoid closing the read path on a fast model.

The read control issues a read only for an entry whose write event it has
registered (edge 2), and the write completed at the falling edge after
edge 1, so a region is never read in the cycle its entry is written.

Frames and order
================

Frame close and boundaries
--------------------------

A cluster belongs to the frame that is open at the edge that accepts it.
The timing unit registers the frame close once and sends it to all 16
ingress units, so they all see it at the same edge. Each ingress records
its accepted count in a four-entry boundary queue. When all words up to
that boundary have been written to the SRAM, the ingress sends a frame-end
strobe to the read control, in order with its write strobes. The read
control keeps its own queue of frame ends (its write count at each
strobe) and, when its read pointer reaches the next one, pushes a marker
entry into the head buffer instead of a read. The marker travels with the
same one-cycle delay as read data, so it stays in order.

Frame-record store
------------------

The timing unit holds a record for the open frame and for up to three
closed frames whose stop pages have not finished: orbit and bunch crossing
of the opening trigger, frame number, drop flags, merged-trigger and
downlink-reset flags, accepted cluster count and a closed bit. A trigger
that finds four records held is merged into the open frame and flagged. A
record is released when its frame's stop page trailer leaves. Since at most
three closed frames are held, no boundary queue, head buffer or merge node
ever holds more than three markers, and the four-entry boundary queue
cannot overflow. The merge point depends only on the pages sent, not on
``HEAD_DEPTH``.

Rules settled by the protocol models
------------------------------------

The protocol models (see Fieldfare-HPF Protocol Models) needed these rules,
and the RTL keeps them:

* A boundary is the port's accepted count at the close edge, never its write
  address. A word that waits in the skid at the close belongs to the closing
  frame, and a boundary taken from the write address moved it into the next.
* A merged trigger is decided at the close edge and records no boundary at
  any port.
* The frame-end strobe follows the write strobe of the frame's last word and
  comes before the next one.
* At most three frame ends wait in a boundary queue or a frame-end queue, so
  the fourth entry of each is margin.
* A trigger that reaches the timing unit at the edge at which a record is
  released is merged, because the decision uses the registered count of
  held records.
* Subtree flags are high after reset, markers take the bank's action slot
  and use the same one-cycle path as read data, and the leaf flag counts
  clusters only.
* Head-buffer credit counts the registered entries plus the action in
  flight, with no bypass of a pop in the same cycle.

Merge node
----------

A node compares the keys {time bin, port} (word bits 31:19) of the heads of
its two inputs. Ports are unique, so keys never tie.

.. list-table::
   :header-rows: 1

   * - Left head
     - Right head
     - Action
   * - cluster
     - cluster
     - forward the smaller key
   * - marker
     - cluster
     - forward the cluster
   * - marker
     - marker
     - forward one marker and pop both
   * - none
     - cluster
     - forward the cluster if the left subtree flag is high, else wait
   * - none
     - marker
     - wait

The same holds with the sides swapped. A node pushes only when its own
two-entry buffer holds fewer than two entries, judged from its registered
count and never from its parent's pop. The loop of compare, select and pop
is then one node deep and the tree still moves one entry a cycle.

The subtree flag says that a subtree holds no cluster of the current
frame. At a leaf it is combinational: the port has no unread cluster before
its next frame end (or its write count when no frame end is queued), no
read in flight and no cluster in its head buffer. A node registers its
flag once: its own buffer holds no cluster, and each input either has a
marker at its head or has no head and a high flag. The flag therefore
reaches the root in four registers while the data needs eight, so it runs
ahead of the data, and a lone cluster on an idle tree is never held back.

Merge link
----------

A node in the east strip whose parent stands in the hub reaches it
through ``hpf_merge_link``. The link's send half sits by the child and
pops it whenever the child has a head and the link holds a credit. The
popped word goes straight into one of the receive half's three entries by
the parent, which the parent reads as it would a child node. Each pop by
the parent is registered and sent back as a credit. Every path across the
die is therefore one way and one cycle long: the child's head and the send
strobe east to west, the credit west to east.

The credit comes back two cycles after the word is sent and can be used in
the third, so three entries keep one word a cycle moving. A word spends
one more edge in the tree than it would without the link.

The link's subtree flag is combinational: no cluster in its entries, and
the child's head a marker, or no head and the child's flag high. It adds no
register to the flag's path, so the flag runs as far ahead of the data as
it would without the link. A registered flag would lag the data of the
sibling subtree by one edge, and the pipeline model showed a frame that was
complete in the regions leaving out of key order with it (Protocol Models,
pipeline model). The flag's path from the child's registers to the parent's
pop is one way across the die, as the data's is.

Order contract
--------------

The tree merges what has arrived. A node may forward a cluster while its
sibling subtree is briefly empty, and that cluster can then wait at the
next node while smaller keys that arrived later pass it, with an earlier
cluster of its own port stuck behind it. The order is therefore stated in
the Interface Specification as three rules: frames never interleave, each
port keeps its acceptance order, and a frame that was complete in the
regions before the tree started on it leaves in exact key order when each
port's time bins are non-decreasing. A frame that is sent while the one
before it still drains is complete in this sense, which is the normal case
at load.

Page packer
===========

The packer starts a page when the root offers a cluster of the current
frame or its marker. It sets the stop bit when the frame's record is
closed and the frame's clusters not yet sent fit in one payload of 2,031.
The record shows closed only after its accepted count is final, to avoid a
stop page whose clusters overflow. A page without the stop bit that meets
the frame's marker is padded to the end and followed by an empty stop
page. The marker is popped, and the record released, when the stop page's
trailer leaves. The CRC-32 is computed 32 bits a cycle over the header,
payload and padding.

Downlink and timing
===================

The downlink receiver samples ``dl_data`` at every ``dl_clk`` edge and
decodes idle words, triggers, orbit syncs and configuration writes (an
address word and a data word). The bunch-crossing and orbit counters run
in ``dl_clk``, so each trigger carries the exact numbers of its own edge
through the FIFO. Counting them in ``core_clk`` after the FIFO would make
the crossing number wrong by one whenever the FIFO's one-cycle jitter
changes with the clock phase.

The FIFO holds eight events in flip-flops written in ``dl_clk``. Only its
write pointer crosses, in Gray code through a two-flop synchronizer, and
the read side takes a word only when the synchronized write pointer shows
it. An event can be written at every ``dl_clk`` edge (triggers on
consecutive edges), and the core reads one event every core cycle, twice
the fastest write rate, so no more than three of the eight entries are ever
in use. The FIFO has no read pointer in ``dl_clk`` and no full check.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup, hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 12.475 ns (80.16 MHz)
     - 0.35, 0.05 ns
   * - ``dl_clk``
     - ``dl_clk``
     - 24.95 ns (40.08 MHz), asynchronous to ``core_clk``
     - 0.75, 0.05 ns
   * - both in shift
     - same ports
     - 40 ns (25 MHz)
     - as above

The clock domains meet only at the downlink FIFO and at the status of the
downlink reset. Every crossing and asynchronous input is bounded by
``set_max_delay`` of one ``core_clk`` period.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - FIFO write pointer (Gray)
     - ``dl_clk``
     - ``core_clk``
     - two-flop synchronizer
   * - FIFO words
     - ``dl_clk``
     - ``core_clk``
     - qualified by the synchronized write pointer
   * - downlink reset status
     - ``dl_clk``
     - ``core_clk``
     - two-flop synchronizer
   * - ``core_rst_n``
     - pin
     - ``core_clk`` and ``dl_clk``
     - reset synchronizer in each domain
   * - ``dl_rst_n``
     - pin
     - ``dl_clk``
     - two-flop synchronizer, used as a synchronous clear

The core reset is asserted asynchronously and released through a
two-flop reset synchronizer in ``core_clk``. It also clears the FIFO's
write side, the decoder and the counters through a second reset
synchronizer in ``dl_clk``. The downlink reset is synchronized on both
edges and clears only the decoder and the FIFO's write request, at edges,
so the FIFO's write side never changes between edges. Each reset's minimum
length is eight ``dl_clk`` cycles, which covers both synchronizers and the
FIFO's write-pointer synchronizer.

The modes are ``func`` and ``shift``. Full scan uses 16 chains, 15 in
``core_clk`` and one in ``dl_clk``, so no chain crosses clocks. ``scan_en``
selects shift and also enables every ``sky130_fd_sc_hd__sdlclkp`` clock
gate, and ``test_mode`` bypasses the reset synchronizers. No chain ends on a
synchronizer's first stage.

Size
====

``HEAD_DEPTH`` is the sizing parameter of the design. Each step of depth
adds 16 head-buffer entries of 33 bits, about 576 flip-flops and 1,000 to
1,100 cells. The synthesis settings moved the count far more than the
depth did, so they were settled first, at depth 8 and 10:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Adder map
     - ``-noabc``
     - Depth
     - Cells
     - Worst core_clk slack, no wires, ss
   * - area
     - none
     - yes
     - 8
     - 54,546
     - not measured
   * - speed
     - platform's
     - no
     - 8
     - 32,529
     - -1.17 ns (32-bit counters as ripple chains)
   * - speed
     - platform's
     - yes
     - 10
     - 38,968
     - +0.76 ns
   * - speed
     - none
     - yes
     - 10
     - 37,604
     - +4.59 ns

The area script's buffering and sizing break the logic into small gates
(17,256 ``nand2_1`` in the first run). The flow uses the speed script with
``-noabc`` and no adder map, which is also the fastest.

The planned size is signoff's ``placed_cells`` on the final layout. At depth
8 the base run r03 placed 40,502 cells and held 45,141 after the clock tree
and hold repair (2,134 hold buffers, most on the scan shift paths), with
routing repair still to come. Four steps of depth take about 4,200 cells
away, so depth 4 comes nearest 38,000 on the final layout, at about 41,000.
The depth is set once, to 4, in ``fieldfare_hpf``. It is the smallest depth
allowed, and the read port's credit loop still keeps every head buffer fed
at one cluster a cycle (the testbench's workload run gives 1,000 clusters
per 1,000 payload slots at depth 4).

RTL freeze
==========

The RTL was first frozen at commit ``0f8fd38`` (31,491 cells in
synthesis). After freeze an RTL change needs a reason from a report, a
review or a failing test. One change has been made since: the merge links
(section Merge link), because the pop loop of level-1 node 5 missed setup
by 1.0 ns at ss in every layout run from r20 to r33 and placement could not
shorten it. The change was reviewed against the requirements and the
changed plan (Design Review, rows R3-1 to R3-5), and the testbench, the
coverage and mutant runs and the protocol models were run again on it.
The RTL is now frozen at commit ``ac055d8``, the last commit that changed
``rtl/`` or ``design.json``, and its synthesis (32,056 standard cells, run r35) is
the netlist that the base implements. The reduced outline implements the
frozen netlist described below, which is this synthesis with the base's
scan chains. The base was not signed off before the change, so both
outlines are built again from it.

The outline follows the final cell area (logic, taps, clock and repair
buffers, no fill). The best routed run of the base (r16) holds 513,681 um2
of it (514,629 um2 in r13), against the 510,000 um2 that the layout was
sized for, which puts the base at 40.3%. Derived again from 513,681 um2
by the rule below, the base core is 2,365.32 x 1,504.16 um (aspect 1.573)
and the die 2,385.56 x 1,525.92 um (3.640 mm2); the north strip is 78.88
um, and the reduced core is 2,365.32 x 1,425.28 um in a die of 2,385.56 x
1,447.04 um (3.452 mm2). The height is set by the reduced outline's least
macro stack in both cases, so only the width follows the cell area.

Frozen netlist
==============

The reduced outline implements the frozen netlist,
``build/frozen/fieldfare_hpf.v``. It is the base's synthesis after scan
replacement, with the 16 chains in the order that the base stitched them,
so it is the netlist that the base was signed off with. ``flow/frozen.tcl`` writes it from the base's database
after the repair that follows global placement (``3_4_place_resized.odb``),
the first database that holds the chains. It removes the placement and
repair buffers and the tap cells, so that the file holds the logic alone,
checks that every chain runs from its ``scan_in`` to its ``scan_out`` in the
order of the base's chain file, and copies that file beside the netlist.

We freeze the stitched netlist rather than the synthesis because the chains
are stitched by location after placement. An outline that stitches its own
chains has a different netlist: run r18's reduced outline did, and sign-off
found 8,438 registers whose scan input differed from the base's. The
reduced outline therefore runs no synthesis, scan replacement or stitching
of its own. Its flow sizes, buffers, places, builds the clock trees and
routes, and sign-off compares the result with the frozen netlist, allowing
only differences in sizes, buffers, inverter pairs, cloned gates and swaps
of like pins.

The 16 shift enable buffers, one at the centre of each chain, are the only
buffers kept. Without them the repair would drive every ``SCE`` pin from
one net, which once came out as a daisy chain of buffers about 20 ns long. The script rewrites a
file only when its content changes, so a rebuilt base that gives the same
netlist does not start the reduced outline again.

Floorplan
=========

All sizes are computed in one place, ``flow/outline.tcl``, which the flow's
hooks and the floorplan check read. Utilization is the final standard-cell
area (logic, taps, clock and repair buffers, no fill or decap) over the core
area less the macros.

Arrangement
-----------

The eight macros (683.1 by 416.54 um each, 2.276 mm2 together) sit in three
columns. The west column holds bank 0 in the south row and bank 1 in the
north row, and its middle slot is the hub. The centre column holds banks 2,
3 and 4 and the east column banks 5, 6 and 7, from the south. The hub is
open to the west strip, so the ingress units, the downlink, the merge tree,
the packer and the timing unit form one logic region on the west side,
where the clusters arrive. The east strip holds the east column's read
controls, head buffers and first merge levels. The channels east of the
hub (S, A, B and N) carry wiring and repeaters only, under soft placement
blockages.

The plan first had the hub in the centre column, with the west column's
read controls in it. A full column of three macros then stood between the
west strip and the hub, and 452 nets crossed it in the channels at
placement (run r05), against about 470 horizontal tracks in the reduced
outline; global routing did not converge (runs r06 to r08). With the hub in
the west column only the east column's traffic crosses a column of macros:
its three write buses, the merged streams coming back from it and the
serializer word. Banks 0 and 1 share a level-2 node in the hub, banks 2 and
3 sit together in the centre column, and banks 6 and 7 in the east column,
so that merged pairs rather than single banks cross the channels (runs r09
and r10).

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Reduced
   * - core width x height
     - 2,359.80 x 1,504.16 um
     - 2,359.80 x 1,425.28 um
   * - die width x height
     - 2,380.04 x 1,525.92 um
     - 2,380.04 x 1,447.04 um
   * - aspect of the core
     - 1.569
     - 1.656
   * - channels S, A, B, N
     - 21.88, 66.46, 66.46, 99.74 um
     - 21.88, 66.46, 66.46, 20.86 um
   * - west strip, gaps, east strip
     - 138.46, 40.02, 92.00 um
     - same
   * - utilization by the rule
     - 40%
     - 47%

Outline
-------

The outline is sized from the final cell area, planned at 510,000 um2 (run
r04 held 499,759 um2 after the clock tree and hold repair, and 2% is kept
for route repair and antenna diodes). At 40% that needs 1.275 mm2 of free
area in the base and 1.085 mm2 at 47% in the reduced outline, which keeps
the width and loses the north strip.

The reduced core must hold the macro stack with its least channels (S and N
20 um, A and B 60 um), with each row's top edge 0.8 um above a multiple of
6.9 um, which is 1,424.42 um. At an aspect of 1.6 the reduced core would
be 1,408.96 um tall, so the reduced height is held at its least value and
the width follows from 47%. The base adds the 79 um strip on the north
side, which gives 40%, and the aspect falls to 1.569, within the allowed
1.55 to 1.65. The smallest cell area that still fits is 490,000 um2, where
the aspect reaches 1.55. Below that the outline target is at risk.

Macros
------

Rows, from south to north, are the S channel, the south row (R0, writes
south and reads north), channel A, the middle row (MX, reads south and
writes north), channel B, the north row (MX, reads south and writes north)
and the N channel. The macro positions are measured from the south edge and
are the same in both outlines. Each macro has a keep-out of 12.65 um east
and west and 4.08 um north and south, so the gaps between columns keep
14.7 um of rows for the write counters and pin buffers.

The gaps are 40 um wide because every write bus and read address of the
south and north rows reaches its macro's short edge or corner through one:
the write pins sit at the west end, and ``addr1[2:6]`` and ``csb1`` on the
east edge, with ``addr1[7:8]`` on the write side. The gap east of the hub
is also the hub's way into channels A and B. At 25 um the global route of
the reduced outline left 66 overflow on the macro edges beside the gaps,
most of it where the hub meets the centre column, and 9 at 40 um (run r10).

Pins
----

West pins carry, from the south, port 0's ``cl_valid``, ``cl_data`` bits and
``cl_throttle`` together, then port 1, and so on to port 15. They stay below
1,012.93 um, 70% of the reduced die height, so they are the same in both
outlines. The serializer pins sit on the east edge, centred on the middle
row and under the same line. Downlink, resets, test and scan pins are on
the north edge at its west end, with ``core_clk`` above the gap east of the
hub. The flow writes the pin file with every pin's edge, layer and position
in order, which is the order the neighbours must follow. Both pin files are
kept in ``flow/pins`` (``make pins`` writes them again). The reduced
floorplan reads the base's file and places the west and east pins at
exactly its coordinates and layers, and the north pins at their x offsets,
78.88 um lower.

Power grid
----------

The grid has met1 rails, met4 straps running north-south and met5 straps
running east-west. The met5 straps cross every macro and drop vias onto its
met4 ring. The block's supply pins are the met5 strap ends on the west and
east edges, and static drop is judged from those feed points at
``ss_100C_1v60`` with 3 mW for each SRAM.

Clock trees
-----------

``core_clk`` enters on the north edge above the gap east of the hub and
``dl_clk`` at the north-west corner. The tree builder grows the register
tree of each clock from the centre of its sinks, which is the hub for
``core_clk`` and the north of the west strip for ``dl_clk``. Steps of our own
surround it (``flow/pre_cts.tcl``, ``flow/sram_clocks.tcl``,
``flow/clock_roots.tcl``, ``flow/clock_balance.tcl``):

* The 16 SRAM clock pins are taken off the clock net before the tree is
  built and put back on the nearest leaf net of the register tree after
  it. The builder would otherwise give them a tree of their own, which
  reached them between 0.7 ns before and 2 ns after the registers' mean
  arrival at ss. On a leaf they are clocked like the registers around them.
* The 64 head-buffer clock gates are clustered in groups of at most four
  within 250 um, so that no wire of their tree breaks the 0.75 ns slew
  limit.
* Each leaf buffer, and each buffer that drives only leaf buffers, is
  moved to the centre of the pins it drives when it stands more than 40 um
  from it (``flow/clock_buffers.tcl``). The builder places its buffers at
  the branch points of an H-tree: under the clock gates of ports 10 and 11
  a leaf buffer sat up to 700 um from every register it drove, and a
  level-6 buffer in the centre-east gap drove leaf buffers 1 mm away in the
  west column, which clocked u_root's registers 1.4 ns after the mean (runs
  r16, r18, r19). The global router keeps the clock layers only for nets
  that drive buffers, so a long leaf net also ran on met1 and met2. Moved,
  the long wire is on the net above, with one load, on met3 and met4.
* Before that move, a buffer whose loads lie in two groups on either side
  of a macro (an empty band of at least 200 um that holds the macro from
  edge to edge) gets a twin of the same size for the far group, placed at
  that group's centre and fed from the buffer's own input net. Without it
  the centre of the loads lies on the macro, the buffer stays where the
  builder put it, and one group hangs on a long leaf wire: in run r35 the
  registers under port 10's head-buffer gates stood at x = 1,570 um, west
  of bank 5, and at x = 2,320 to 2,360 um in the east strip, and gave 402
  ps of clock slew at tt on 76 pins. A twin hangs only on a net that a
  clock buffer drives. Beside a clock gate's output, which a small cell
  drives, its wire made the branch 2.8 ns late (run r36).
* The trunk of ``core_clk`` (the builder's root of the register tree and
  of the clock gates' tree, the buffers in a chain below each, and the
  buffers that those drive) stands in the channel between the north macro
  row and the row below it, the channel nearest the clock pin, at the x
  the builder gave it (``flow/clock_roots.tcl``). The builder puts its root
  at the centre of the sinks' bounding box, which lies on bank 3, and
  legalization takes it to the nearer channel. In the base that is the
  north channel; in the reduced outline of run r30 the box's centre lay
  208 um from both edges of bank 3 and the trunk went into the south
  channel, 1,250 um from the pin, with the clock gates' first level driving
  leaves up to 1.1 mm away: 2.0 ns of skew and 1.74 ns of clock-pin slew at
  ss on the final layout. With the trunk in the north channel, the reduced
  outline's sinks at the end of the balance below spread over 0.62 ns on
  placement parasitics (3.60 to 4.21 ns), against 0.95 ns in run r30; the
  base's trunk already stands there and does not move (run r32).
* A ``clkbuf_16`` is placed just inside the north edge at each clock pin.
  Without it the port's driver saw the whole wire down to the tree's root
  (1.29 ns of slew at ss in run r05).
* The branches of ``core_clk`` are balanced to the median arrival of its
  sinks at ss (``flow/clock_balance.tcl``). The builder balances the clock
  gates' branches against the register tree only coarsely: it clocked the
  registers under the gates of ports 10 and 11 0.9 ns before the median and
  those of port 8 0.55 ns after it, and its own delay buffers held the
  whole register tree back by 0.6 ns. The script removes those delay
  buffers, then walks the tree from the root in passes and stops at the
  highest branch whose sinks lie within 0.25 ns. A branch more than 0.10 ns
  early gets a delay cell ahead of its input, and one more than 0.15 ns
  late is hung on the net above its driver. On run r20's placement this
  took the skew at ss from 1.58 to 0.41 ns and the mean arrival from 4.14
  to 3.88 ns, on placement parasitics.
* After the tree, in runs r38 and r39, bank 5's read-control register
  ``end_queue[0][3]`` stood alone on a level-6 buffer of the register tree
  864 um away, with the earliest arrival at ss and 186 to 232 ps of clock
  slew at tt, where sign-off's clocks check failed in both outlines. The
  ECO stage hangs a register that is alone on a register-tree leaf net and
  more than 300 um from its buffer on the nearest leaf net of that tree
  that drives registers (37 um away for that register on r39's layout),
  ahead of its timing repair (``flow/eco.tcl``).

Both trees are judged at their sinks: every register clock pin, and for
``core_clk`` the 16 SRAM clock pins as well. The 64 clock gates are not
sinks. A gate's output is a branch point with a tree of its own below it,
and the registers under it are sinks like any other, so counting the gate
too would only add the delay of that lower tree to the skew. The figures
are the late rising arrival at each sink, with the SDC's derates, on the
parasitics that sign-off extracts from the final layout.

.. list-table::
   :header-rows: 1

   * - Target, for both clocks
     - ``ss_100C_1v60``
     - ``ff_n40C_1v95``
   * - skew (latest sink less earliest)
     - 0.5 ns
     - 0.2 ns
   * - mean insertion delay
     - 4.2 ns
     - 1.6 ns

The skew at ss follows from the port budgets. They count from the register
nearest the registers' mean arrival (the SDC's reference register), so a
port path pays for its own register's distance from the mean. An output
register that is late by x loses x of its 5.6 or 5.0 ns, and an input
register that is early by x loses x of the 7.7 ns left after the 4.4 ns
input delay and the setup uncertainty. When no two sinks are more than
0.5 ns apart, every register is within 0.5 ns of the mean, which is the
window that sign-off allows port registers in a block with macros. Any
register can then sit on a port path, and the tree needs no separate
branch for them.

The insertion delay costs time through the derates. The SDC makes the
launching side 5% slower and the capturing side 5% faster, and the timer
credits back only the part of the tree that both ends share. Two
registers whose branches part near the root (level-1 node 5 in the east
strip and level-2 node 2 in the hub, for example) lose about a tenth of
the insertion delay, 1 - 0.95/1.05 of the late arrival. So does every
input port, because the timer credits no common path between the
reference register and the capturing register. We give the clock a tenth
of the period at ss, 1.25 ns, on any path: 0.35 ns of setup uncertainty,
0.5 ns of skew and 0.4 ns of derates. The derates stay within 0.4 ns up to
a mean late arrival of 4.2 ns.

At ff the limit is hold. The shortest paths are a flop's output wired
straight to the next flop's input, as along the scan chains: 0.27 ns from
clock to output with the early derate, against a hold time of about
-0.05 ns and the 0.05 ns hold uncertainty. Such a path needs no delay cell
while its capturing register is clocked at most 0.27 ns after the early
arrival at its launching register. The derates on the branches that the
two do not share take about a tenth of those branches' delay, some
0.07 ns for the lower half of the tree at ff, which leaves 0.2 ns of skew.
Delay cells are worth avoiding here, since one that adds 0.34 ns at ff
costs 1.2 ns at ss (a ``dlygate4sd3_1`` in run r20). The tree's delays at
ff are 0.37 times those at ss, so a tree that meets 0.5 ns at ss also
meets 0.2 ns at ff, and the insertion bound scales to 1.6 ns.

``dl_clk`` has the same targets. Its shortest paths are the same cells, so
the ff figures apply as they stand. Its period and uncertainty leave it
more room at ss than ``core_clk`` has, and we keep one set of figures
rather than two.

.. list-table:: Clock trees at ss in run r20, late arrival in ns
   :header-rows: 1

   * - Clock
     - Sinks
     - Earliest
     - Mean
     - Latest
     - Skew
   * - ``core_clk``
     - 8,015
     - 3.69
     - 4.45
     - 5.06
     - 1.37
   * - ``dl_clk``
     - 440
     - 1.59
     - 1.61
     - 1.71
     - 0.12

Run r20's ``core_clk`` tree misses both targets at both corners (0.51 ns of
skew and 1.67 ns of mean insertion delay at ff). Both ends of its spread
are head-buffer registers below clock gates: those under the gate of port
11's entry 0 are reached through 7 stages, and those under the gate of
port 8's entry 1 through 13. The ungated registers alone spread from 4.14
to 5.05 ns.

The clock tree check (``scripts/checks/clock_tree.tcl``) holds the final
layout of each outline to these targets at ss and ff, on sign-off's
extracted parasitics of that corner, and reads the slew at every pin of
the tree against the SDC's limit. For each clock it lists the five
earliest and five latest sinks with their driver, the clock gate above
them and their depth, so that a miss can be traced to its branch.

Estimated parasitics
--------------------

Placement, the clock tree and the route stage repair on estimated
parasitics. The platform's layer table gives each layer about the
resistance of the kit's minimum extraction rules (0.89 ohm/um on met1 and
met2), while sign-off extracts the slow corner with the maximum rules
(1.66 ohm/um on met1 and met2, 0.23 on met3 and met4). On run r37's routed
base the 96 nets behind the 301 slew misses at ss ran 78 mm on met1 and
21 mm on met2 against 19 mm on met3 and met4; ``scan_out[14]``, 2,258 um of
met1, extracted at 3,791 ohm where the table gives 2,016, and at 0.354 pF
where it gives 0.388. The repairs therefore saw long nets at about half
their resistance. The flow gives each corner the wire resistance of the
extraction rules that sign-off uses for it, the cut resistances that the
extraction uses, and the platform's capacitances (``flow/layer_rc.tcl``).
The global router's resistance-aware layer assignment, tried on run r37's
tree with these resistances, left met1 at 38% of the wire length and took
the worst setup slack at global route from -0.99 to -1.81 ns, so it is not
used.

Routing and ECO
---------------

Signals route on met1 to met4 and clock nets on met3 and met4. Global
routing keeps the kit's 20% reserve on met1 and met2 and 10% on met3 and
met4 (``flow/global_route.tcl``). The gcells that cross a macro's long
edge count no vertical capacity, so each net to a pin on that edge adds one
overflow there, about 200 in each outline. Global routing allows that
residue and the detailed router reaches the pins from outside the macro.

The route stage runs in this order:

#. global routing;
#. the flow's repair of slew, capacitance, setup and hold on global-route
   parasitics, with an incremental route after each;
#. antenna repair, by jumpers first, which lift the wire next to the gate
   to the layer above and need no cell, then by diodes with a 30% margin
   on the ratio (``flow/global_route.tcl``; with 20% the reduced outline
   of run r37 kept 15 nets up to 18% over after detailed routing);
#. slew and capacitance repair with a 20% margin, then setup repair, then
   hold repair, again on global-route parasitics, each followed by an
   incremental route of the nets it changed (``flow/route_repair.tcl``);
#. detailed routing, then at most three rounds of antenna repair and
   rerouting;
#. the ECO stage on the extracted routed block.

The diodes load the nets they sit on, so the repair after them is the one
that counts: run r20 repaired only ahead of the 2,100 diodes and ended
with 532 pins over the slew limit at ss, the worst at diodes. Setup is
repaired ahead of hold so that hold repair sees the final setup slack.
The repair ahead of the diodes stays because without it the antenna repair
stopped on its last round with an inconsistent parasitics state
(EST-0104). Without any repair on global-route parasitics, single routed
wires reached 4 mm with 4.9 ns of slew (run r16). The router's own choices
leave antenna nets that global routing does not show: 32 nets at global
route became 77 after detailed routing in run r23, on all four layers,
which is why the repair after detailed routing runs as well.

The SRAM's LEF gives its output pins no diffusion, so the antenna checker
counts all the metal of a read-data net against the gates at its far end.
A buffer stands at each of the 256 read-data pins (``flow/sram_buffers.tcl``),
which keeps the pin's own net a few microns long.

The serializer's output registers stand in the page packer in the hub,
where the root's output and the CRC meet them, and ``ser_*`` leave on the
east edge about 2.3 mm away. Registers beside the pins would move 34
flops and their enable logic out of the packer into the east strip, which
has the least room of the three logic regions. The wire is instead an inner
net between the register and the port buffer at the pin, which the repair
buffers, and the port keeps most of its 5.0 ns budget: on the routed base
of run r23 the worst ``ser_*`` path has +2.85 ns of slack at ss and the
worst ``cl_throttle*`` path +5.00 ns against its 5.6 ns budget
(``scripts/reports/paths.tcl``).

Port buffers are placed at their pins before the repair after global
placement (``flow/port_buffers.tcl``), so that the long wire between a
port and the logic is an inner net that the repair buffers: the placer had
left the serializer outputs' buffers in the hub, 1.7 mm from their pins
(5.3 ns of slew at the ports, run r19). Each scan input gets a buffer at
its pin when the chains are stitched. The buffer is found by its
cell: the timing-driven global placement replaces some of the flow's port
buffers with its own (10 ports in run r38), and the scan outputs' buffers
come from the chain stitching beside each chain's last register, so before
run r39 those were left where they stood and drove up to 4.4 mm of wire to
their pins (4.44 ns of slew at ``ser_data[5]`` and 2.96 ns at
``scan_out[13]`` at ss in run r38).

The flow reads the functional SDC with ``scan_en`` and ``test_mode`` left
free, so that shift paths are repaired too, and with the reset pins timed
as in the shift mode, so that their removal checks are seen. The flow's
repairs still left one such miss, so after the tree and in the ECO stage
``flow/removal.tcl`` puts delay cells ahead of any reset or set pin with
less than 0.15 ns of removal slack (the reset synchronizer's flops missed
by 0.67 ns in shift at ss without them, run r19). After the
scan replacement (``flow/scan.tcl``) the exceptions that name the FIFO's
read register are set again: the timer had dropped the replaced flops' pins
from them, which left a bound on every ``dl_clk`` path and a waiver of all
its hold checks (run r17).

The ECO stage (``make eco``, ``flow/eco.tcl``) runs two rounds, each on
the extraction of the database before it, made in a session of its own
(``flow/extract.tcl``). The first, the repeaters round
(``flow/repeaters.tcl``), takes the slew misses over 0.65 ns that driver
sizing cannot mend: a data net whose driver is at its largest drive
strength gets a ``buf_16`` halfway between the driver and the centre of
its pins over 0.65 ns (the point of their bounding box nearest an equal
split that lies clear of the macros and has a free stretch of row), and
those pins move behind it; a clock net over the 0.75 ns limit whose driver is a buffer or an
inverter gets a twin of it, driven from the driver's own input net, beside
the far half of its loads (the pins over the target, or the half of the
loads farther from the driver across their longer spread), so that the
tree keeps its depth. A twin goes in only on a leaf net of the register
tree or a net of the macro tree, where no pin of the input net reads over
0.55 ns, the input net's driver is a clock buffer of drive 8 or 16, and
the twin stands within 1,000 um of a pin of that net: run r50's first
reduced round, without these rules, hung a twin 1,149 um from a net driven
by a ``clkbuf_2`` balance cell (2.46 ns of slew on it) and split the
register tree's ``clknet_3_5_0``, whose buffer then still drove 0.70 pF,
and setup fell to -5.306 ns and hold to -5.893 ns. The round's target is
0.65 ns, under the sizing's 0.68 ns, since repeaters left between the two
read 0.733 ns after the timing round (run r50's base). On run r46's base 41 pins stayed over the limit after the
timing round, 16 of them on ``clknet_6_14__leaf_core_clk_regs``, whose
``clkbuf_16`` drives 15 leaf buffers over 2.5 mm of route (1.018 ns), and
13 on wires of 1.0 to 1.3 mm behind ``buf_16`` repeaters that the route
stage spaced on global-route parasitics. Pins within 100 um of a driver at its only size (the ``a222oi_1`` cells
of the merge nodes) go behind a ``buf_4`` beside it instead: a ``buf_16``
halfway along 30 to 60 um took three such nets from 0.65 to 1.2 and
1.35 ns, its input alone outweighing the wire. A clock net over the limit
that takes no twin, and the input net of each twin, which grows, are
routed again with a non-default rule of twice the spacing on met2 to met4
(``clock_spacing``): their slew is that of a ``clkbuf_16`` driving the
wire's capacitance, much of it coupling to the neighbouring wires
(``clknet_5_30_0_core_clk_regs``: 2,125 um of route, all but 12 um on
met3 and met4, 0.756 ns, under the limit once spaced, in a repeaters round
on run r50's base). Its nets are routed like the
timing round's, and its database is extracted before the second round.
After the timing round a last repeaters round takes what that round left,
such as a new route that detoured (run r51's base: a net with 519 um
between its pins routed over 2,920 um, 1,481 um of them on met1 and met2,
at 1.61 ns), and its database is taken only when it is no worse than the
timing round's by the rule below.
Nothing is timed on its new nets before they are routed: the repeaters
and twins are fixed sizes placed by geometry. A 30% slew margin in the
route stage instead spaced every repeater closer and cost the base 1.1 ns
of setup at global route (runs r48 and r49).

The second, the timing round, sizes the drivers of slew
misses up one drive strength a pass on the extracted wires, to 0.68 ns at
most three passes, leaving clock nets and drivers at their largest size
(``flow/slew_sizing.tcl``; on run r41's base 68 pins over 0.75 ns became
41 at sign-off, run r46), then repairs setup by sizing and
pin swaps only, hold by delay cells, and removal on the reset pins by a delay
cell between a reset net and its driver, followed by a ``buf_8`` that
drives the net (``flow/removal.tcl``; run r50's base round had the delay
cell alone drive 18 reset pins at 1.618 ns), with both corners loaded as
in the flow. It
legalizes only the new and resized cells and routes again only the nets on
cells that changed or moved; every other wire stays. Wire repeaters are
left out: sized on nets whose new pieces had no parasitics yet, they gave
a ``clkbuf_1`` driving 1 pF (run r19e). Slew repair (``repair_design``)
in the round did the same on run r38's routed base: a ``clkbuf_1``
driving 0.59 pF with 10.77 ns of slew, and setup at ss fell from +0.215
to -8.526 ns. Where the detailed route stops on
pins without an access point (DRT-1231), the round lists the cells of
those pins and stops, and ``flow/eco_round.sh`` runs it again in a new
session. There each
listed cell moves to the nearest free place within 40 sites in its row
after legalization, or is mirrored in place where there is none (run
r47), which changes its offset to the track grid, and its nets are routed
again. At
most three sessions are run a round. The router's pin access step counts such pins
from the first global route on (two in the reduced outline of run r30,
none of the round's changes within 6 um of the cell that stopped it), so
the likely cause is the cell's place on the grid. A second route in the
same session does not work: in run r32 it started from the stopped
attempt's 60 violations and had 6,446 at 30% of its first iteration. On
run r30's reduced database the third round closed with both cells moved,
taking setup from -0.060 to -0.036 ns and hold from +0.005 to +0.050 ns
(run r32). Each detailed route of a round is bounded at 20 iterations,
and a session is stopped after 3,600 s. A round that still ends with
violations writes no database (run r21); when the repeaters round does
not close, the timing round starts from the router's database. Antenna nets that the round's
route leaves get ``diode_2`` cells beside each violating pin, as many as
its ratio asks for by the kit's diffusion rule and at most eight a pass,
legalized with every other cell locked, and only their nets are routed
again, at most three passes (``flow/eco_antenna.tcl``; the route stage's
``repair_antennas`` wrapper is not used there, since it also repairs slew
and timing on global-route parasitics). Each pass that closes writes the
database. On run r41's reduced layout one pass took the
round's 5 antenna nets to 0, and sign-off found none, against 7 in run
r44 (run r46). A round closes only when its session ends on its own,
its antenna passes run to their end, and OpenROAD's antenna check of the
database that it leaves finds no net that the same check of its input
passed (``flow/eco_antenna_verdict.tcl``); a round that the time limit
stops does not close, whatever it wrote before, and the database before
it stands. The finishing steps take
the timing round's database only when its extracted figures are no worse than
the router's: as many slew pins or fewer, total setup slack no lower, and
worst setup and hold each within 10 ps of the router's or met with room
(50 and 20 ps). The
file ``5_5_eco.choice`` says which database was taken, with both sets of
figures. Its first form (run r14) routed the whole
block again and made timing worse, because its repairs were sized on wires
that the new route replaced.
