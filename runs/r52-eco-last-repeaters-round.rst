=================================================================
r52: repeaters, timing and a last repeaters round (base signed off)
=================================================================

Cause
=====

Run r51's base kept 9 slew pins at ss after its ECO stage: three
``a222oi_1`` nets in the merge nodes behind a ``buf_16`` halfway along
26 to 37 um, whose input outweighs the wire (1.00 to 1.34 ns); two nets
whose route after the repeaters round detoured on met1 and met2 (1.61 and
0.767 ns); and the driver of the register tree's ``clknet_5_30_0``
(0.756 ns), an upper net, which takes no twin. A repeaters round run on
r50's base after its ECO stage, with a ``buf_4`` beside weak drivers and
clock nets routed at twice the spacing, left no slew pin on the flow's
extraction, setup +0.433 ns and hold +0.041 ns.

Change and run
==============

Commit ``37700d6``: the repeaters round puts a ``buf_4`` beside a driver
whose pins over the target lie within 100 um, counts a driver's own pin
over the target, routes clock nets over the limit that take no twin and
the twins' input nets with a non-default rule of twice the spacing on met2
to met4, and reads a net at 0.75 ns in sta's report (10 ps steps) as over
the limit; after the timing round a last repeaters round runs on its
extraction, and make takes its database when it is no worse than the
timing round's. Both outlines restarted at the ECO stage from r41's
routed databases in clones of their own, 6 threads each.

Base
----

.. code-block:: text

   first repeaters round    23 repeaters, 2 twins (clknet_6_14 377 um away,
                            clknet_1_1_0_core_clk 899 um away), spacing on
                            clknet_5_30_0, clknet_5_7_0 and clknet_0_core_clk;
                            2 sessions (DRT-1231 on orbit[55] in the first)
   after it                 setup +0.171 ns, hold -0.080 ns (flow's extraction)
   timing round             39 drivers sized (15 pins left over 0.75 ns in its
                            session), 2 removal delay cells with their buf_8,
                            antenna 9 -> 1 -> 0 nets
   make's choice            taken: 0.242 0.000 0.048 12 against the router's
                            0.262 0.000 0.027 68 (setup WNS, TNS, hold WNS,
                            slew pins)
   last repeaters round     6 repeaters (again on g_bank[6]'s net14746, 1.68 ns,
                            and on the first round's eco_repeater_1_net), a twin
                            of the first twin (eco_twin_0_net, 0.85 ns), spacing
                            on clknet_5_7_0
   make's choice            taken: 0.417 0.000 0.045 0

``make -k signoff-base --record`` at ``37700d6``: SIGNOFF FAIL, 27 passed,
failed: electrical, on its one item ``pending/*``: nothing failed under
the open-items row of the electrical check any more. With that row
narrowed to the reduced outline (commit ``214fac6``), ``signoff run
signoff/fieldfare_hpf.toml -D variant=base --record`` on the same
database:

.. code-block:: text

   verdict                     SIGNOFF PASS fieldfare_hpf-base: 28 passed
   setup at ss / hold          +0.417 ns / +0.045 ns (ff)
   slew, capacitance, fanout   no pin over at ss, tt or ff, either mode
   antenna, DRC, LVS, routing  pass
   clocks                      pass; port skew 0.424 ns at ss, clock slew 149 ps
                               at tt, skew 0.697 ns
   cells, cell area            42,027, 519,097 um2
   power, IR drop              110.3 mW, 0.34% (5.46 mV)
   core_clk mean arrival       3.880, 2.199, 1.450 ns at ss, tt, ff
   own checks (make's run)     scan shift and four-state pass; clock tree misses
                               skew (0.732 ns at ss against 0.5, 0.275 ns at ff
                               against 0.2), meets mean insertion (4.074, 1.522 ns)
                               and clock-pin slew (0.718 ns at ss); floorplan
                               misses (west built at 72.7%, hub 70.4%, against
                               70%; utilization 42.3% against 40% +- 2 points)

The lock check is not applicable in the clones (no copy of the locked
limits beside them); ``signoff run --only lock`` in the main checkout at
``214fac6`` passes (2 of 2 items).

Reduced outline
---------------

.. code-block:: text

   first repeaters round    32 repeaters, no twin (clknet_6_41's input net is
                            driven by a clkbuf_2 balance cell; clknet_1_0_0_core_clk's
                            twin would stand 1,033 um from its input net),
                            spacing on clknet_1_0_0_core_clk, clknet_3_5_0 and
                            clknet_6_41; 1 session
   after it                 setup -0.152 ns, hold -0.020 ns (flow's extraction)
   timing round             68 drivers sized (45 pins left over 0.75 ns in its
                            session), antenna 3 -> 1 -> 0 nets
   make's choice            taken: 0.099 0.000 0.053 43 against the router's
                            0.139 0.000 0.031 116
   last repeaters round     10 repeaters; not taken: -2.890 -184.431 0.047 46
                            (a repeater on net15556 drove 0.885 pF of new route,
                            and the next buffer's input read 4.34 ns of delay)

``make -k signoff-reduced --record`` at ``37700d6``:

.. code-block:: text

   verdict                     SIGNOFF OPEN fieldfare_hpf-reduced, 28 passed;
                               open: electrical
   setup at ss / hold          +0.099 ns / +0.050 ns (r46: +0.114 / +0.043)
   slew pins at ss / tt / ff   43 / 10 / 2 (r46: 62 / 22 / 3); capacitance met
   worst                       eco_repeater_24/A 3.82 ns: the repeater stands 750 um
                               from its driver and 32 um from its load, since no free
                               place lay halfway clear of the macros, and its input
                               net routed over 3,720 um for 747 um between its pins,
                               2,502 um of them on met1 and met2; then
                               eco_repeater_17/A 1.667 ns (bank 2's write word 8,
                               2,511 um of route for 461 um, 1,387 um on met1 and
                               met2)
   clocks, antenna, DRC, LVS,  pass; sign-off's port skew figure 0.557 ns, clock
   frozen, equivalence         slew 108 ps at tt
   cells, cell area            41,876, 521,680 um2; 110.8 mW, IR drop 0.34%
   own checks                  scan shift, four-state and pin comparison (against
                               r52's base) pass; clock tree misses (skew 0.939 /
                               0.337 ns, clock-pin slew 1.119 ns on 32 pins at ss,
                               worst clkbuf_leaf_273's input); floorplan misses (west
                               72.8%, hub 71.2%, utilization 49.5% against 47%)

Reading
=======

The base is signed off on r41's placement, tree and route with this ECO
stage. Two things stay open against the specification's own targets,
both from the layout before the ECO stage: the register tree's skew (the
port 11 and 12 entries against bank 4's read control), and the west
strip's and hub's built density with the utilization window.

In the reduced outline the stage halved the slew pins at tt and took a
third off at ss, but it also made the worst: the ECO rounds' incremental
routes of long nets ran on met1 and met2 (1.66 ohm/um at ss, against 0.23
on met3 and met4) with detours of three to six times the pins' distance.
The last round's database was refused by make's rule (setup -2.890 ns),
which is the rule's purpose. Next: keep the ECO rounds' long nets off met1
and met2, and a place for a repeater along the net's route rather than in
the pins' bounding box; the reduced outline's clock nets behind a balance
cell (clknet_6_41) and on the register tree's upper levels (clknet_3_5_0)
still miss, and spacing alone did not mend them.

