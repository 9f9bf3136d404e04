=========================================================================
r25: why level-1 node 5's loop misses, and a timing-driven global route
=========================================================================

Run r24's setup miss (-1.00 ns at ss, 49 endpoints) read from its routed
databases, and one trial of the global route from r24's tree database
(``4_cts.odb``, the flow of commit ``062fa6c``, 7 threads) with
``-critical_nets_percentage 10`` added to ``GLOBAL_ROUTE_ARGS``.

The worst path, as sign-off reports it (``timing/func/ss_100C_1v60/setup.rpt``
of r24), is level-1 node 5's ``head_word[31]`` in the east strip, out to
level-2 node 2's comparison in the hub and back to ``head_word[1]``. Its
logic takes about 5 ns; its wires take 7.1 ns, 4.1 ns out and 3.0 ns
back, in stages of 0.6 to 1.1 ns each. The cells that drive the way out,
with their places in r24's routed database (um):

.. code-block:: text

   g_level1[5] head_word[31]      2,328.5    312.8   east strip, beside bank 5
   g_level2[2] place12238 buf_16  2,313.8    321.0   placement's buffer
   rebuffer14836 buf_12           1,856.1    457.0   channel A
   g_level2[2] wire13720 buf_16   1,639.9    454.2   channel A, east end
   g_level2[2] wire14581 buf_16   2,359.8    394.4   back in the east strip
   g_level2[2] wire14580 buf_16   1,414.5     16.3   south strip
   g_level2[2] wire14579 buf_16     178.9     16.3   south strip, west end
   rebuffer14835 buf_12             499.6    454.2   south edge of the hub
   g_level2[2] place12237 buf_12    637.6    590.2   hub

At placement (``3_4_place_resized.odb``) the chain was ``place12238``,
``wire13720`` and ``place12237``: straight along channel A into the hub.
The three ``wire1458x`` buffers and the two ``rebuffer`` cells came in with
the repair on global-route parasitics, and they stand on the route that the
global router had given the net from ``wire13720`` to ``place12237``: east,
down to the south strip, west along it and north into the hub, about
4,990 um of steps against 1,140 um between the two cells. The repair
buffered the detour as routed; it did not undo it. The return path to
``head_word[1]`` runs through ``wire14463`` and ``wire14464`` on the south
strip as well.

Channel A is the main way from the centre and east columns into the
hub's south side, and its west end, where it meets the gap beside bank 3,
was near its capacity: the global router's guides in the band from 442 to
523 um cross x = 850 um 94 times on met3, against about 100 tracks there
after the 10% reserve, and 120 times on met1; at x = 900 um they cross 50
and 108 times. The router met that demand by sending nets round through
the south and west strips, and it routes without regard to slack, so a net
of the merge tree's loop was as likely to go round as any other. These are
counts of guides after the route, not of the demand before it.

The clock adds its share: the two registers' clock paths part after the
tree's first-level buffer (``clkbuf_1_1_0_core_clk_regs``), so sign-off's
derates act on about 2.4 ns of separate tree on each side. The launch was clocked
at 4.43 ns and the capture at 4.08 ns in the report, 0.19 ns of which the
reconvergence credit gave back.

Correction to r24's record: the clock tree's skew at ss was 1.479 ns on
the ECO round's own extraction of the router's database
(``5_3_fillcell.odb``), before the round, and 1.443 ns after it, so the ECO
round did not cause it. The ECO round resized two registers (port 10's
ingress occupancy counter) and no register of level-1 node 5. Slew at ss
was 183 pins and capacitance 7 before the round, 175 and 5 after it.

The trial:

.. code-block:: text

   global_route ... -critical_nets_percentage 10
   [INFO GRT-0018] Total wirelength: 3180285 um        (r24: 3180285 um)
   Total overflow 230                                   (r24: 230)
   repair_design: 167 slew and 11 capacitance violations, 215 buffers (r24: the same)

The route was the same to the micrometre, so the option gave the merge
tree's nets no preference here; the trial was stopped after its first
repair and nothing of it was kept.

What would remove the miss, none of it tried yet: fewer of the tree's long
links into the hub (level-2 and level-3 nodes placed along the way by
regions, so that the east column's subtree reaches the hub over one link),
room at channel A's west end, or a registered link on the longest loop, which is
an RTL change. Each changes the floorplan or the RTL and is
judged at global route before a whole run.
