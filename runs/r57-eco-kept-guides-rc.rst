===========================================================================
r57 (trial): kept guides where their RC is lower, both outlines to sign-off
===========================================================================

Cause
=====

Run r56 (trial, record ``r56-eco-kept-guides.rst``) routed every net
that an ECO round changed on its old guides, and so kept two poor routes:
an old detour for a repeater's new net in the reduced outline, and 958 um
of met1 on the net to bank 6's ``din0[11]`` in the base.

Change (commit ``c8a4d53``)
===========================

A net that a round routes again takes its kept guides only where their
wire RC, taken as resistance times length above the pins' li1 (each
layer's resistance per square over its least width, from the technology
LEF), is no higher than that of the incremental route's guides; otherwise
it keeps the incremental route's. Everything else is r56's change
(``235d447``): kept guides, repeaters along their net's route, a twin up
to 1,100 um from its input net, make's setup room at 20 ps. A test on
r54's first-round database kept ``bank_read_data[136]`` (910 um of
guides against 3,450) and ``g_bank[3].read_address[4]`` (793 against
3,380) on their old guides and left eight shorter nets the incremental
route's.

The change to ``flow/`` against commit ``3d5f78f`` is kept beside this
record as ``r57-eco-kept-guides.diff`` (written by ``git diff 3d5f78f
c8a4d53 -- flow/``). It is not in the flow: commit ``aa690ed`` took the
ECO stage back to ``3d5f78f``'s, since the base failed sign-off with it
(below).

Run
===

Run r54's routed databases of both outlines copied into a clone of
``c8a4d53``, the ECO stage started again in each (``make VARIANT=base
eco`` and ``make VARIANT=reduced eco``, 7 threads each, side by side,
06:17 to 07:52), then ``make -k signoff-base`` and ``make -k
signoff-reduced`` with ``SIGNOFF_ARGS=--record`` in the clone (the
finishing steps, hand-off views, ``signoff run`` and the own checks).
The clone's ``runs/signoff.csv`` is not carried into the repository,
which keeps run r54's.

.. code-block:: text

                          base                          reduced
   first round            21 repeaters (16 along the    36 repeaters (26 along the
                          route), 2 twins; 33 nets on   route), twin of clkbuf_1_0_0
                          kept guides, 23 on the        (1,286 um); 48 nets on kept
                          incremental route's (21 for   guides, 36 on the incremental
                          lower RC); 2 sessions         route's (31 for lower RC);
                          (DRT-1231 on orbit[55])       2 sessions (DRT-1231 on level-2
                                                        node 2's count[0])
   timing round           39 drivers sized, 28 hold     66 drivers sized, 49 hold
                          buffers; 79 kept, 79 new      buffers; 180 kept, 187 new
   make's summary         0.402 0.000 0.047 2           0.109 0.000 0.036 32
     r56                  0.305 0.000 0.047 10          0.030 0.000 0.032 32
     r54                  0.236 0.000 0.048 12          0.105 0.000 0.056 58
   last repeaters round   2 repeaters; taken:           7 repeaters; refused:
                          0.403 0.000 0.047 2           -0.909 -3.153 0.041 31

(make's summaries: setup WNS, TNS, hold WNS in ns and slew pins on the
flow's extraction; the router's databases read 0.262 0.000 0.027 68 in
the base and 0.110 0.000 0.032 111 in the reduced outline.)

Sign-off (``signoff run --record`` in the clone, commit ``c8a4d53``):

.. code-block:: text

   base:    SIGNOFF FAIL fieldfare_hpf-base (not signed off): 27 passed;
            failed: electrical
            fail slew/func/ss_100C_1v60: 2 pins over; worst
              g_bank[6].u_bank_ram/u_macro/din0[11] 0.8904 ns (at most 0.75),
              eco_twin_4/A 0.7505 ns (at most 0.75)
            setup +0.403 ns, hold +0.047 ns, 41,957 cells, 518,467 um2,
            110.2 mW, IR 0.34% (5.45 mV); DRC, LVS, antenna, clocks pass
   reduced: SIGNOFF OPEN fieldfare_hpf-reduced (not signed off): 28 passed;
            open: electrical
            OPEN  electrical 15 of 19 items passed
            fail slew/func/ss_100C_1v60: 32 pins over; worst place13795/A
              1.269 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 12 pins over; worst place13795/A
              0.8799 ns; no pin over at ff
            setup +0.126 ns, hold +0.036 ns, 41,949 cells, 522,666 um2,
            110.9 mW, IR 5.51 mV; frozen, equivalence, DRC, LVS, antenna,
            clocks pass

   own checks, base: floorplan (west 72.7%, hub 70.4%, utilization 42.2%)
            and clock tree (skew 0.732 ns at ss, 0.271 ns at ff; clock-pin
            slew at eco_twin_4/A) miss; scan shift and four-state pass
   own checks, reduced: floorplan (west 73.1%, hub 71.2%, utilization 49.6%)
            and clock tree (skew 1.078 ns at ss, 0.409 ns at ff, against
            r54's 0.938 and 0.335; clock-pin slew 1.076 ns on 19 pins)
            miss; scan shift, four-state and the pin comparison with r57's
            base pass

Reading
=======

The reduced outline's slew pins fell from r54's 58, 16 and 7 at ss, tt
and ff to 32, 12 and 0, with setup at +0.126 ns at sign-off (r54:
+0.105 ns), but its register tree's skew grew from 0.938 to 1.078 ns at
ss on the own check; its first round gave the macro tree's
``clkbuf_1_0_0_core_clk`` a twin 1,286 um from the buffer, which r54's
did not, and which part of the skew that twin makes has not been read. Its worst pin is no longer a rerouted SRAM read-data
net: ``place13795/A`` at 1.269 ns is on ``net15556`` in level-2 node 3's
link, which ran 1,978 um for 549 um between its pins already in the
router's database, and whose repeater in the last round took an
incremental route of 3,107 um for 293 um (its guides had the lower RC;
the old ones were no better): the hub around that link is congested, and
the last round missed setup by 0.909 ns through it, so make refused the
round. The rest are the register tree's upper nets and the macro tree's
leaf buffers, which the rounds do not twin.

The base, signed off in r54 with the same routed database, failed
sign-off's electrical check on two pins:

- bank 6's ``din0[11]`` at 0.890 ns: after the first round the pin read
  over 0.68 ns, the timing round sized its driver ``place10790`` from
  ``buf_12`` to ``buf_16`` and routed the net again on its kept guides,
  which had the lower RC; the new wire, 958 um of met1 as before, carried
  0.219 pF against 0.164 pF in r54 (wire delay 0.290 against 0.192 ns),
  and the last round refused a repeater that would split it 777 to
  213 um (the 3:1 rule). A wire-dominated slew (the driver's own output
  slew was 0.090 ns) is not mended by sizing, and sizing it put the net
  on a new route.
- ``eco_twin_4/A`` at 0.7505 ns, 0.5 ps over, on the macro tree's twin
  of ``clkbuf_1_1_0_core_clk``, as in r54.

So the change takes the reduced outline halfway and breaks the base. It
is not kept in the flow. What the next attempt needs, read from these
two runs: no driver sizing for a slew that the wire makes (output slew
under a fraction of the far pin's), a repeater allowed at a worse split
where the wire runs over a macro, and the hub's congestion around level-2
node 3's link, which gives ``net15556`` a detour in the router's database
and again in every incremental route.

Picture: ``r57-reduced-routed.png``, the reduced outline's final layout of
this run (written by ``scripts/pictures/layout_png.py`` from its DEF).

