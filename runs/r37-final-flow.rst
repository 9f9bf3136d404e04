========================================================
r37: both outlines on the flow with twin clock buffers
========================================================

Run r37 builds both outlines on the final flow, restarted in r35's clones
from databases whose inputs had not changed:

* The base from r35's placement at the tree stage, at commit ``338dcec``,
  on 7 threads (``make -k signoff-base``), in 1 h 39 min to the end of
  its own checks.
* The reduced outline from run r36's tree stage at global route, at commit
  ``f58eecd``, on 4 threads, in a copy of r36's clone made before its
  route. That tree was built by commit ``7a11c9f``. Its two twins hang on
  nets that clock buffers drive, so the final rule of ``338dcec`` gives
  the same tree there.

Base
====

The tree stage split the ten leaf buffers under port 10's head-buffer
gates and three first-level buffers of the register tree, and left the
gates' own buffers alone. The balance ended at a mean of 3.880 ns, spread
over 3.587 to 4.251 ns at ss on placement parasitics (r35: 3.879, 3.623
to 4.345 ns). The ECO round's first session stopped on a reset pin
without an access point, and make ran the second round in a new session
with that cell moved one site, which closed. This is the first whole run
of that retry.

.. code-block:: text

   [ERROR DRT-1231] Pin u_timing_unit/g_slot\[0\].change\[3\]$_DFF_PN0_/RESET_B does not have access point
   took the ECO round's database: setup WNS, TNS, hold WNS -0.506 -1.278 0.030 before, 0.108 0.000 0.050 after

.. code-block:: text

                                       r35               r37
   setup after the route stage's       +0.22 ns          +0.31 ns
     repair (global-route parasitics)
   global route overflow               254               288
   antenna nets after the rounds       3                 2
   sign-off setup at ss                +0.016 ns         +0.108 ns
   sign-off hold                       +0.041 ns         +0.048 ns
   clocks (sign-off)                   fail: 402 ps at   pass
                                       tt on 76 pins
   slew pins at ss / tt                256 / 31          301 / 24
   antenna nets (sign-off)             3                 4
   own check, skew ss / ff             1.027 / 0.387 ns  0.733 / 0.281 ns
   own check, clock-pin slew at ss     1.067 ns, 27 pins 0.772 ns, 9 pins
   own check, mean insertion ss / ff   4.002 / 1.495 ns  4.007 / 1.501 ns
   region west / hub built             72.0 / 70.3%      72.1 / 69.7%
   cells (final, without taps, fill)   41,458            41,030
   cell area                           515,118 um2       512,657 um2
   wire                                2.431 m           2.422 m
   power, IR drop                      109.8 mW, 0.34%   109.8 mW, 0.34%

.. code-block:: text

   OPEN  antenna      4 nets: g_port[10].u_head_buffer/net14269 on met2 (ratio 839.54, at most 400.00), bank 5's din0[30] and bank 1's addr1[0] on met4, and 1 more
   OPEN  electrical   slew at ss 301 pins, worst ser_data[5] 1.446 ns; tt 24 pins
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL fieldfare_hpf-base (not signed off): 25 passed; failed: slack; open: antenna, electrical

The slack item failed only because commit ``338dcec`` still listed the
setup miss as open. With the open items of the later commit named in the
README, ``signoff run`` on the same database gives the verdict there.
The own checks pass scan shift and four-state simulation, and miss the
clock tree's skew and pin slew at ss and ff and the west strip's built
density.

The twins cured the clock slew at tt and took a third off the skew. The
slew misses at ss rose by 45 pins. The serializer's output now leads the
list, and the rest are the long write-data nets of r35, so the cause is
unchanged. Two of the four antenna nets are r35's, and the met2 net on
port 10's head buffer is a scan input moved with its register.

Reduced outline
===============

The tree stage is r36's (spread 3.602 to 4.064 ns at ss on placement
parasitics). Without the wire-length bound the route stage left setup at
+0.60 ns on global-route parasitics, and the ECO round took the extracted
setup from -0.233 to +0.022 ns and hold from -0.011 to +0.051 ns in one
session.

.. code-block:: text

                                       r33 (release 1.0) r36 (bound)       r37
   sign-off setup at ss                +0.007 ns         -0.507 ns         +0.022 ns
   sign-off hold                       +0.017 ns         +0.028 ns         +0.029 ns
   clocks (sign-off)                   2 items fail      pass              pass
   slew pins at ss / tt / ff           284 / 93 / 40     62 / 29 / 8       152 / 13 / 0
   capacitance pins at ss              1                 1                 0
   antenna nets                        16                12                15
   own check, skew ss / ff             1.680 / 0.576 ns  0.581 / 0.214 ns  0.601 / 0.224 ns
   own check, clock-pin slew at ss     1.790 ns, 32 pins 0.752 ns, 1 pin   0.786 ns, 3 pins
   region west / hub built             70.3% / -         73.2 / 71.0%      72.1 / 70.1%
   utilization (target 47%)            -                 50.5%             48.6%
   cells (final, without taps, fill)   40,270            -                 40,963
   cell area                           503,789 um2       532,480 um2       512,246 um2
   wire                                2.417 m           2.416 m           2.383 m
   power, IR drop                      108.9 mW, 0.34%   111.1 mW          109.4 mW, 0.34%

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  slack        48 of 48 items passed
   OPEN  antenna      15 nets, bank_read_data[102] on met3 at port 9's head buffer (ratio 473.33, at most 400.00) and 14 more
   OPEN  electrical   slew at ss 152 pins, worst g_bank[6] din0[22] 1.439 ns; tt 13 pins
   FAIL  clocks       fail pending/*: nothing fails under the pending row fieldfare_hpf-reduced:clocks: remove the row
   SIGNOFF FAIL fieldfare_hpf-reduced (not signed off): 26 passed; failed: clocks; open: antenna, electrical

As in the base, the one failed item was a stale open-items row. The own
checks pass scan shift and four-state simulation, and miss the clock
tree's skew and pin slew and the west strip's and hub's built densities.
The pin comparison failed in this clone because it holds no routed base.
Run on r37's two routed databases it passes:

.. code-block:: text

   ok    544 west pins at exactly the base's coordinates and layer (0 differ)
   ok    34 east pins at exactly the base's coordinates and layer (0 differ)
   ok    54 north pins keep their x offset and layer and move down with the edge (0 differ)

Sign-off again
==============

``signoff run`` on r37's two databases at commit ``240bb16``, with its
open items and with r37's figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 27 passed; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN fieldfare_hpf-reduced (not signed off): 28 passed; open: antenna, electrical; not applicable: lock, rebuilt, levels, faults

Not checked
===========

No ``make signoff`` of one commit ran whole after ``ac055d8``. The
hand-off views were built by the make but not compared with r35's.
