======================================================
r48: the route stage's slew target 30% under the limit
======================================================

Cause
=====

After the ECO round's sizing on r41's routed base (run r46), 17 of the 44
pins left over 0.75 ns at ss in the round's session were on nets whose
driver was already at its largest size: ``buf_16`` repeaters 1.0 to 1.3 mm
apart (``g_level1[5].g_link.u_link/wire15984``, 1,219 um, 0.81 ns;
``g_bank[5].u_bank_ram/wire15871``, 1,094 um, 0.83 ns). The route stage
spaced them for 0.6 ns (``repair_design -slew_margin 20``) on global-route
parasitics, whose capacitance reads 10 to 35% under the extraction on
these nets (r39), so 0.6 ns became up to 0.85 ns.

Change and run
==============

Commit ``dd07bca``: ``repair_design -slew_margin 30`` in the route stage
(0.525 ns), which covers a 35% shortfall at 0.71 ns. Base only, restarted
at global route from r47's tree (so with r47's twins) in a new clone, 3
threads; its ECO stage ran at ``fb99291`` with the diode count of
``60ea9c2`` (the file that the round sources for its antenna passes was
replaced before those passes began; the round itself is the same in both
commits).

.. code-block:: text

                                          r47 base (margin 20)   r48 base (margin 30)
   setup on global-route parasitics       +0.13 ns               +0.39 ns
   global route overflow                  258                    258
   antenna nets after detailed routing    2                      1
   extracted setup / hold before ECO      +0.181 / +0.010 ns     -0.125 / -0.002 ns
   slew pins over 0.68 ns before sizing   219                    68
   slew pins over 0.75 ns after sizing    81                     22
   ECO round (setup, TNS, hold, slew)     not taken: 0.221 0.000 0.051 149
                                          against 0.181 0.000 0.010 116
                                                                 taken: -0.048 -0.048 0.046 17
                                                                 against -0.125 -0.125 -0.002 34

.. code-block:: text

                                          r47 base              r48 base
   sign-off setup at ss                   +0.181 ns             -0.048 ns (1 endpoint, port 10's ingress
                                                                into bank 5's din0[31])
   sign-off hold (worst)                  +0.010 ns             +0.046 ns
   slew pins at ss / tt / ff              116 / 64 / 56         17 / 0 / 0
   worst slew pin at ss                   2.642 ns              1.062 ns (clkbuf_6_63__f_core_clk_regs/A)
   antenna nets                           2                     0
   clocks (sign-off)                      2 items               port skew 0.816 ns at ss (7 port registers)
   own check skew ss / ff                 1.269 / 0.450 ns      1.174 / 0.443 ns
   cells, cell area                       42,353, 522,405 um2   42,471, 526,077 um2
   west / hub built, utilization          72.2 / 71.5%, 42.5%   72.5 / 71.8%, 42.8%
   sign-off                               FAIL, 25 passed       FAIL, 25 passed; failed: slack, clocks;
                                                                open: electrical

The wider margin did what it was for: 68 pins over 0.68 ns before the
ECO round's sizing against r47's 219, and 17 slew pins at sign-off, of
which 13 are clock pins above r47's twins (``clkbuf_6_63``,
``clkbuf_5_25_0`` and ``clkbuf_2_3_0`` at 1.03 to 1.06 ns). It cost cell
area (526,077 um2 against 522,405 in r47, whose ECO round did not stand,
and 517,530 in r46 on r41's tree), and the extracted setup before the ECO round fell
from +0.181 to -0.125 ns, where global route had read it 0.26 ns better
(+0.39 against +0.13 ns); the round's sizing took it to -0.048 ns.

What it decided
===============

The margin is not in the flow for now (commit ``b19dad1``, with the twin):
on r47's tree it cannot be judged apart from the twin, which set the
clocks failure, and it lost setup that the ECO round's sizing alone could
not win back. It is the next step to try on r41's tree, with the ECO
round's setup repair allowed to buffer as well as size.
