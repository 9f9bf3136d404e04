==============================================================
r56 (trial): ECO rounds on kept guides, both outlines
==============================================================

Cause
=====

Run r54's worst slew pin in the reduced outline, ``place14609/A`` at
2.187 ns on ``bank_read_data[136]``, had 575 um of route and 869 um of
guides in the router's database, and 2,741 um of route on 3,450 um of
guides after the first repeaters round. A dump of every signal net's
route and guide length and pins in the router's database and in the
first round's database (the reduced outline, 39,633 nets) showed where:

.. code-block:: text

   nets whose pins, masters and places did not change   39,590
     guides changed                                          0
     route changed by more than 100 um                       1 (clknet_1_0_0_core_clk, +225 um)
   nets whose pins changed                                  43
     bank_read_data[136]   575 -> 2,740 um routed, 869 -> 3,450 um of guides, 4 diodes added
     g_bank[3].read_address[4]  1,076 -> 2,771 um, 1,559 -> 3,380 um (a repeater's driver side)

So the round kept the wires of the nets it did not touch, and the detours
came with the incremental global route of the nets that it routed again:
``bank_read_data[136]`` had an antenna violation in the router's
database, took four diodes in the first round's antenna pass, lost its
wire, and the incremental global route, on a grid whose capacity every
other wire already held, gave it guides four times as long. The timing
round did the same to ``net12350`` when it resized its driver (1,050 to
2,863 um). Of the ten nets that held the 56 slew pins of r54 at ss that are not SRAM pins, three were
such nets, four were clock nets without a twin, two were long nets that
the rounds left and one was a repeater's new net.

Change (commit ``235d447``)
===========================

- ``flow/guides.tcl``: at the start of each ECO round the guides of every
  net are kept; after each incremental global route of the round (its
  main route and each antenna pass) a net routed again takes back the
  part of its kept guides that joins its present pins (for a net split
  off by a repeater or a twin, of the guides of the net whose loads it
  took). The guides become a graph on gcells, the pins are joined by the
  paths of a breadth-first search from the first pin, and a pin within
  8 gcells (55 um) of the guides but off them is bridged on met1 along its
  row and met2 along the guides' column. A net whose pins lie farther off
  keeps the incremental route's guides.
- Run r55's change: repeaters halfway along their net's route, and a twin
  up to 1,100 um from its input net.
- Make's rule for a round that spends setup slack: taken with setup met by
  20 ps (50 ps before), from the flow's agreement with sign-off (within
  1 ps on both outlines of r54).

A test of the guide step on r54's first-round database, with the guides
kept from r54's router database, gave ``bank_read_data[136]`` 910 um of
guides in place of 3,450 and ``g_bank[3].read_address[4]`` 793 in place
of 3,380.

Run
===

Run r54's routed databases of both outlines (make signoff of ``3d5f78f``)
copied into a clone of ``235d447``, the ECO stage started again in each
(``make VARIANT=base eco`` and ``make VARIANT=reduced eco``, 7 threads
each, side by side), 04:37 to 06:10.

.. code-block:: text

                          base                          reduced
   first round            21 repeaters (16 along the    36 repeaters (26 along the
                          route), 2 twins; 54 of 56     route), twin of clkbuf_1_0_0
                          nets on kept guides; 2        (1,286 um); 73 of 78 nets on
                          sessions (DRT-1231 on         kept guides; 2 sessions
                          orbit[55] as in r54)          (the same pin)
   timing round           40 drivers sized, 35 hold     66 drivers sized, 41 hold
                          buffers; 135 of 174 nets      buffers; 272 of 363 nets
                          on kept guides                on kept guides
   make's summary         0.305 0.000 0.047 10          0.030 0.000 0.032 32
     (r54)                (0.236 0.000 0.048 12)        (0.105 0.000 0.056 58)
   last repeaters round   7 repeaters, 1 twin; taken:   5 repeaters; refused:
                          0.335 0.000 0.044 1           -0.175 -0.312 0.037 31
     (r54)                (taken: 0.422 0.000 0.046 0)  (refused: -0.109 -0.148 0.054 53)

(Summaries are make's: setup WNS, TNS, hold WNS in ns and slew pins on
the flow's extraction of both corners; the router's databases read
0.262 0.000 0.027 68 in the base and 0.110 0.000 0.032 111 in the reduced
outline.)

Reading
=======

The reduced outline's timing round left 32 slew pins on the flow's
extraction against r54's 58 and r55's 36, and its setup at +0.030 ns, which
the new 20 ps room took. Of the 32, 20 are on the register tree's upper
nets (``clkbuf_6_41__f``'s leaf buffers at up to 1.05 ns, ``clkbuf_6_10__f``,
``clkbuf_6_40``/``44``/``45``) and the macro tree's leaf buffers, which
the rounds do not twin; 12 are on two data nets of level-2 node 3's and
level-1 node 5's links.

Two results show what the kept guides cost where the old route was
itself poor:

- The reduced outline's last round put ``eco_repeater_5`` on ``net15556``
  (1,978 um routed for 549 um between its pins already in the router's
  database). Its new net took the old detour: 2,220 um routed for 293 um,
  0.738 ns of wire delay and 1.41 ns of slew at ``place13795/A``, and the
  path from level-2 node 3's ``read_select[1]`` through it missed setup by
  0.175 ns; make refused the round.
- In the base, the timing round sized ``g_bank[6].u_bank_ram/place10790``
  from ``buf_12`` to ``buf_16``; its net to bank 6's ``din0[11]`` kept its
  958 um of met1 from the router's route, and the pin read 0.89 ns at ss
  after the last round (r54, whose incremental route gave that net new
  guides, had no slew pin). The base would have failed sign-off's
  electrical check on that pin; sign-off was not run on this trial.

Next (run r57): a net takes its kept guides only where their wire RC,
resistance times length above li1, is no higher than the incremental
route's (commit ``c8a4d53``). On r54's first-round database that keeps
``bank_read_data[136]`` and ``g_bank[3].read_address[4]`` on their old
guides and leaves the incremental route's to eight shorter nets.

Also read in this run: the ECO sessions' own setup reading differs from
make's summary because the sessions leave ``test_mode`` free (so that the
flow repairs the shift mode's paths too), and the path from the
``test_mode`` input through the reset bypass to the asynchronous reset
pins is then timed as a recovery check: on r54's reduced timing-round
database the session's -1.006 ns is that path (``test_mode`` to
``g_bank[5].u_read_control/g_side[1].read_pointer[7]``'s reset), and the
same database with ``test_mode`` held as sign-off holds it reads +0.105 ns,
make's figure. Sign-off times each mode with ``test_mode`` constant.
