==========================================
Fieldfare-HPF Interface Specification
==========================================

Fieldfare-HPF (``fieldfare_hpf``) takes zero-suppressed clusters from 16
digitizer groups, stores each in its port's region of an SRAM bank, merges
them in time order frame by frame and sends them to the serializer in fixed
8 KB link pages. This document gives everything that is seen at the ports:
the words, the pages, the configuration registers, the resets and the
outcome wherever two requests meet on one resource. It is the reference for
the testbench and the reference model.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 80.16 MHz (12.475 ns), twice the bunch-crossing rate.
   * - ``dl_clk``
     - in
     - Downlink clock, 40.08 MHz (24.95 ns), recovered by the link
       transceiver and asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously.
   * - ``dl_rst_n``
     - in
     - Downlink reset, active low, asynchronous to both clocks and acting
       at ``dl_clk`` edges only (see Resets).

In scan shift both clocks run at 25 MHz (40 ns).

Every rising edge of ``core_clk`` samples the cluster inputs, and every
rising edge of ``dl_clk`` samples ``dl_data``. Outputs change only after a
rising edge of ``core_clk``. In this document "edge" means a rising edge.

A bunch crossing is two consecutive core cycles. Crossings are counted from
the first edge at which a cluster can be accepted after the core reset (see
Resets), so that edge starts crossing 0, the edge after it is its second
half, and so on.

Cluster ports
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cl_valid[15:0]``
     - in
     - One bit a port. A word is presented when the bit is high at an edge.
   * - ``cl_data[511:0]``
     - in
     - Port p uses bits 32p+31 to 32p.
   * - ``cl_throttle[15:0]``
     - out
     - One bit a port, registered. High asks the port's front-end
       controller to stop sending.

A port sends at most one word per bunch crossing, so two words of one port
are either one crossing apart or, across a crossing boundary, on
consecutive edges. The throttle is a request, since a digitizer cannot
stall: a word sent while the throttle is high is still accepted when its
region has room.

Cluster word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - On input
     - On output
   * - 31:23
     - time bin
     - 0 to 511
     - unchanged
   * - 22:19
     - port
     - reserved, any value
     - the number of the port that accepted the word
   * - 18:14
     - channel
     - 0 to 31 within the group
     - unchanged, so {port, channel} is a 9-bit channel
   * - 13:4
     - charge
     -
     - unchanged
   * - 3:0
     - flags
     -
     - unchanged

For example, port 5 sending channel 100's group word with time bin 7 and
bits 22:19 at 1111 gives an output word whose bits 22:19 are 0101.

Acceptance and drops
--------------------

Each port owns a region of 256 clusters. The occupancy of a region counts
every word of that port from its acceptance until its entry is read back
from the SRAM. A word presented at an edge is handled as follows, in this
order of precedence:

1. The core is in reset, or the port is disabled (``PORT_ENABLE``): the word
   is ignored. No drop flag is set.
2. The port is 15 and the word, with the port number written into bits
   22:19, equals the padding word 0xFFFFFFFF: the word is dropped and the
   port's drop flag is set in the open frame.
3. The region's occupancy is 256, or the port's two-word skid buffer is full
   because the port broke the one-word-per-crossing rule: the word is
   dropped and the port's drop flag is set in the open frame.
4. Otherwise the word is accepted and belongs to the frame that is open at
   that edge.

Every accepted word leaves on ``ser_data`` exactly once, in its frame.

A port that keeps to the one-word-per-crossing rule never drops a word for a
full skid buffer, even when its partner breaks the rule. After a port breaks
it, its skid buffer is empty again once neither port of its pair has
presented a word for 8 edges.

Throttle
--------

``cl_throttle[p]`` is high while the core is in reset, while port p is
disabled, and while the occupancy of region p is at or above
``WATERMARK[p]``. The register follows the occupancy within three edges:
a word sampled at edge n counts in the throttle sampled at edge n+3.
A watermark of 0 throttles always, and one above 256 never throttles.

Serializer port
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ser_data[31:0]``
     - out
     - Page word, registered.
   * - ``ser_valid``
     - out
     - High when ``ser_data`` carries a page word.
   * - ``ser_start``
     - out
     - High with the first header word of every page.

The serializer takes one word per core cycle and never stalls the block.

While ``ser_valid`` is low, ``ser_data`` is zero and ``ser_start`` is low.

Pages
-----

A page has exactly 2,048 words with ``ser_valid`` high: a 16-word header,
2,031 payload words and a CRC-32 trailer. The header words leave on 16
consecutive edges. Payload words are clusters and padding. Between pages,
and inside a page's payload while the merge tree has nothing to give,
``ser_valid`` is low. Once padding starts, it fills the rest of the payload
on consecutive edges. The trailer follows the last payload word, cluster or
padding, on the next edge.

A page carries clusters of one frame only, and the frames leave in order.
A page starts when the merge tree offers the first cluster of the current
frame, or the end of the frame when no cluster is left.

* A page starts with its stop bit set when its frame has closed and all of
  the frame's clusters not yet sent fit in one payload (2,031 or fewer).
  For this decision a frame counts as closed from the fourth edge after
  the edge E at which its trigger took effect. Here a page starts at the
  edge after which its first header word is driven, one edge before
  ``ser_start`` is sampled high.
  It carries them, then padding.
* Otherwise the page starts without the stop bit and fills its payload with
  clusters of the frame as they come. If the frame ends before the payload
  is full, the rest is padded and a stop page with no clusters follows.
* An empty frame is one stop page of padding.

So the last page of every frame, and only that page, has the stop bit.

Header
------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - version, 0x01
   * - 0
     - 23:16
     - header length in words, 16
   * - 0
     - 15:8
     - zero
   * - 0
     - 7:0
     - link ID (``LINK_ID``)
   * - 1
     - 31:0
     - orbit at which the frame was opened
   * - 2
     - 31:16
     - page count: 0 for the first page of the frame, then 1, 2 and so on,
       wrapping from 65,535 to 0
   * - 2
     - 15:12
     - zero
   * - 2
     - 11:0
     - bunch crossing at which the frame was opened
   * - 3
     - 31:16
     - drop flags, bit 16+p for port p
   * - 3
     - 15:3
     - zero
   * - 3
     - 2
     - downlink reset: the downlink was in reset while the frame was open
   * - 3
     - 1
     - merged trigger: a trigger was merged into this frame
   * - 3
     - 0
     - stop bit
   * - 4
     - 31:0
     - page sequence number, 0 for the first page after the core reset
   * - 5
     - 31:0
     - frame sequence number, 0 for the frame opened by the core reset
   * - 6 to 15
     - 31:0
     - zero

Word 3 of a page reports the drops of words sampled at least four edges
before the page starts, the triggers merged at an edge E up to the page
start, and the downlink reset as the core saw it by then. Later ones show
on the frame's later pages. A stop page is sent only after its frame has closed, so its flags are final
for the frame. The frame opened by the core reset reports orbit 0 and bunch
crossing 0. The link ID is the value in force at the page's first header
word.

Padding and trailer
-------------------

Padding is the word 0xFFFFFFFF. Only port 15 can form it, and such a word is
dropped at the input (see Acceptance and drops), so a payload word equal to
0xFFFFFFFF is always padding.

The trailer is the CRC-32 of the page's first 2,047 words (header, clusters
and padding): the IEEE 802.3 polynomial 0x04C11DB7, reflected, with an
initial value of 0xFFFFFFFF and a final inversion, over the bytes of each
word taken from bits 7:0 first. This is the common CRC-32 of a byte stream
in little-endian word order. As a check value, the CRC of the single word
0x00000000 is 0x2144DF1C.

Order within a frame
--------------------

The merge tree orders the clusters of a frame by the key {time bin, port},
the lower port first where time bins are equal. It merges what its ports
have delivered, so the contract is stated in three parts:

1. Frames never interleave, and they leave in the order they were opened.
2. The clusters of one port leave in the order they were accepted.
3. When the clusters of a frame were all accepted before the merge tree took
   the first of them, and each port's time bins are non-decreasing within
   the frame, the frame leaves in exact key order. A level-1 node can take
   the first cluster of a frame as soon as its own two ports have delivered
   the frames before it, so the condition is met when every port still had
   more than 11 clusters of earlier frames not yet on ``ser_data`` until 5
   edges after the frame's last cluster was sampled. A cluster counts as on
   ``ser_data`` from the edge after which it is driven. A frame that is sent
   in full while an earlier, larger frame is still draining meets it.

A cluster that arrives after a larger key of its frame has left still
leaves in its frame, later than its key alone would place it. The order is
free in that case.

Throughput
----------

A payload slot is a core cycle inside a page, after its header and before
its first padding word or its trailer. When every enabled port is
backlogged and no disabled port still holds clusters of the current
frame, every payload slot carries a cluster, so the merge tree
sustains one cluster per cycle. Backlogged means that the port's region
holds a cluster of the current frame at every cycle. A port whose time bins
lag behind the others' is drained at up to one word a cycle but refilled at
one word a crossing, so with uneven time bins a region can run dry and a
slot can go empty.

Latency
-------

With no contention and outside a header, a cluster sampled on ``cl_data`` at
edge n can be sampled on ``ser_data`` at edge n+11 on ports 0 to 9 and at
edge n+12 on ports 10 to 15, whose words pass one registered link in the
merge tree. No contention means that no other cluster is in the block and
no other port's cluster is sampled from edge n-1 to n+2. The bound is 13
edges. When the other port of its pair sent a word at the same edge or one
edge before, the word can wait up to two more edges for the bank's write
port, so it leaves by edge n+13 on ports 0 to 9 and n+14 on ports 10 to 15.

Between the SRAM read of a cluster and its word on ``ser_data`` fewer than
32 clusters of the same port are held, so a port's occupancy is at least
its accepted words less its words sent, less 32.

Downlink port
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dl_data[15:0]``
     - in
     - One word at every ``dl_clk`` edge.

Downlink words
--------------

.. list-table::
   :header-rows: 1

   * - Bits 15:12
     - Word
     - Action
   * - 0x0
     - idle
     - none
   * - 0x1
     - heartbeat trigger
     - closes the open frame and opens the next
   * - 0x2
     - orbit sync
     - marks bunch crossing 0 of the next orbit
   * - 0x3
     - configuration address
     - bits 7:0 give a register address; the next word is its 16-bit data,
       whatever its bits 15:12
   * - 0x4 to 0xF
     - reserved
     - none

Bits 11:0 of a trigger, orbit sync or reserved word, and bits 11:8 of a
configuration address, are ignored.

Bunch-crossing and orbit numbers
--------------------------------

The downlink side counts bunch crossings (0 to 3,563) and orbits (32 bits)
at every ``dl_clk`` edge. An orbit sync sampled at an edge gives that edge
bunch crossing 0 and advances the orbit number by one. Without a sync, the
crossing number wraps from 3,563 to 0 and the orbit number advances. A
trigger takes the numbers of the edge at which it is sampled. So a trigger
sampled n edges after an orbit sync (n below 3,564) reports crossing n and
the orbit number that the sync set. The counters are cleared by the core
reset only and keep counting through a downlink reset. After the core
reset the orbit number is 0, so the first orbit sync makes it 1. Before
the first orbit sync, a word sampled at the k-th ``dl_clk`` edge after
``core_rst_n`` rises (k of 2 or more) has crossing k-1 and orbit 0.

Frames
------

A frame is open from the core reset or from the trigger that opened it
until the next trigger. The frame opened by the core reset opens at the
third core edge after ``core_rst_n`` rises, the first at which a cluster
is accepted. A trigger sampled at a ``dl_clk`` edge at time t takes
effect at one core edge E, the same edge for all 16 ports, with
t < E <= t + 250 ns. Clusters sampled before E belong to the closing frame
and those sampled at E or later to the new one.

Up to four frames can be held at once: the open frame and up to three
closed frames whose stop pages have not finished. A frame is released at
the edge at which its stop page's trailer is sampled on ``ser_data``. A
trigger that finds four frames held is merged: the open frame stays open
and its merged-trigger flag is set. A trigger whose edge E is that edge is
still merged. At the nominal spacing of one orbit (3,564 crossings) no
trigger is merged at any load.

Configuration registers
-----------------------

Registers are written from the downlink and cannot be read back.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``LINK_ID``
     - 7:0
     - 0x00
     - link ID sent in every page header
   * - 0x01
     - ``PORT_ENABLE``
     - 15:0
     - 0xFFFF
     - bit p enables port p
   * - 0x10 + p
     - ``WATERMARK[p]``
     - 8:0
     - 192
     - occupancy at which port p throttles

Bits above those listed, and writes to other addresses, are ignored. A
write whose data word is sampled at time t takes effect at one core edge
between t and t + 250 ns. A port that is disabled stops accepting words at
that edge. Its words already accepted still leave in their frames, and its
region still takes part in every frame close.

Resets
======

Both resets are active low and must be held low for at least eight
``dl_clk`` periods (199.6 ns). Either can be asserted at any time,
alone or together with the other. The downlink reset acts only at
``dl_clk`` edges, so ``dl_clk`` must run for at least eight edges while
``dl_rst_n`` is low.

Core reset
----------

While ``core_rst_n`` is low, every ``cl_throttle`` is high, ``ser_valid``
and ``ser_start`` are low, no cluster is accepted and the downlink takes no
event. These hold from the moment ``core_rst_n`` falls. The core reset
empties every region, head buffer and merge node, drops every held frame,
clears the page and frame sequence numbers, the downlink word decoder
(including a configuration address waiting for its data) and the
bunch-crossing and orbit counters, and returns the configuration registers
to their reset values.

When ``core_rst_n`` rises between two edges, clusters sampled at the first
two core edges after it are ignored and a cluster sampled at the third is
accepted. ``cl_throttle`` falls after that third edge for every enabled
port. Downlink words sampled at the first four ``dl_clk`` edges after the
rise may be ignored. Later ones are decoded.

Downlink reset
--------------

The downlink reset clears only the word decoder (including a configuration
address that waits for its data). It is synchronized into ``dl_clk`` by
two flip-flops, so it acts at edges and never in the middle of a word.
When ``dl_rst_n`` falls between two edges, the word sampled at the first
edge after it is still decoded and later words are ignored. When it rises,
the word at the first edge after it is ignored and the word at the second
edge is decoded.

Events that the decoder passed on before the reset are still delivered to
the core. The core, the counters and the open frame carry on. Because a
trigger sent during the reset is lost, the core flags the frames that were
open while it saw the reset. It sees the reset from between 0 and 100 ns
after ``dl_rst_n`` falls until between 0 and 250 ns after it rises. So
every frame that is open at some point from 100 ns after the fall until the
rise has the downlink-reset flag, and a frame that closed before the fall,
or was opened more than 250 ns after the rise, does not.

Scan and test
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - High selects scan shift and enables every clock gate.
   * - ``test_mode``
     - in
     - High bypasses the reset synchronizers, so the reset pins act
       directly.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs.

In functional mode ``scan_en`` and ``test_mode`` are low, and ``scan_out``
follows the last flip-flop of each chain, so its value has no meaning. There are 16
chains: chains 0 to 14 are clocked by ``core_clk`` and chain 15 by
``dl_clk``, so no chain crosses clocks. Chain lengths and order are given
with the hand-off netlist.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - bank write port
     - both ports of a pair have a word
     - Round robin between the two. The other word waits in its port's skid
       buffer, so nothing is lost while both ports keep to one word per
       crossing. The order between the two ports is free.
   * - bank read port
     - both head buffers of a pair have room
     - Round robin between the two. The order between the ports is free.
   * - one region
     - a word is written and an entry is read
     - An entry is read only after its write has completed, so a read
       never meets a write of the same entry.
   * - merge node
     - equal time bins
     - The lower port goes first.
   * - merge node
     - one input holds a cluster and the other holds nothing
     - The cluster goes when the other input's whole subtree holds no
       cluster of the frame; otherwise it waits.
   * - page packer
     - a trigger during a page
     - The page carries on with its frame. The new frame's clusters wait
       until the frame's stop page ends.
   * - configuration
     - a write during traffic
     - It takes effect at one core edge, as stated above. A watermark acts on
       the next throttle update, a port enable on the next word, and a link
       ID on the next page header.
   * - frame store
     - a trigger when four frames are held
     - The trigger is merged and flagged (see Frames).
