=========================================================
r36: clock twins across a macro and a wire-length bound
=========================================================

Both outlines of run r35 restarted from the tree stage at commit
``7a11c9f``, in r35's clones (the base after its sign-off, the reduced
outline after its global route), on 7 threads each. The commit added two
fixes for r35's causes:

* A clock buffer whose loads lie in two groups on either side of a macro
  gets a twin buffer for the far group, at leaf level and at the first
  level, before the centring step (``flow/clock_buffers.tcl``).
* The repair after global routing cuts wires at 600 um
  (``repair_design -max_wire_length 600`` in ``flow/route_repair.tcl``).

Base
====

The tree stage split the ten leaf buffers under port 10's head-buffer
gates and seven first-level buffers, four of them the gates' own
``clkbuf_0`` buffers. The balance passes then diverged:

.. code-block:: text

   [INFO FLW-0961] clock balance pass 1: 8237 sinks, mean 3.833, min 3.331, max 6.622 ns at ss, target 3.801; 42 branches to move
   [INFO FLW-0961] clock balance pass 3: 8237 sinks, mean 4.280, min 3.894, max 5.428 ns at ss, target 3.801; 40 branches to move
   [INFO FLW-0961] clock balance pass 5: 8237 sinks, mean 6.497, min 5.015, max 7.961 ns at ss, target 3.801; 0 branches to move

r35 ended at a mean of 3.879 ns and a spread of 3.623 to 4.345 ns. The
twin of a gate's ``clkbuf_0`` hangs on the gate's output, which a
``sdlclkp`` drives, and its 700 um of wire across bank 5 made that branch
2.8 ns late. Commit ``338dcec`` lets a twin hang only on a net that a
clock buffer drives.

The global route that followed read setup at -1.33 ns after the route
stage's repair, on bank 0's read data to port 1's head buffer and on bank
5's write data. The wire-length bound found 743 long wires and put 1,131
buffers on 856 nets (0.8% of the area). With the tree broken as above the
two causes cannot be told apart in this run, but the reduced outline
below, whose tree was sound, shows the cost of the bound alone. The base
was stopped after its global route.

Reduced outline
===============

The reduced tree stage split two first-level buffers of the register tree,
both fed by clock buffers, and the balance ended tighter than r35's:

.. code-block:: text

                                       r35               r36
   clock balance, last pass (ss,       3.602 to 4.237    3.602 to 4.064 ns
     placement parasitics)
   long wires cut by the bound                           729 (1,081 buffers on 801 nets)
   setup after the route stage's       +0.60 ns          +0.28 ns
     repair (global-route parasitics)

The reduced outline ran on to sign-off. Its ECO round found setup at
-0.504 ns and left it at -0.507 ns, on bank 5's write data from port 11's
skid (15 endpoints), the paths that the bound had buffered.

.. code-block:: text

                                       r33 (release 1.0)     r36
   SIGNOFF                             OPEN, 27 passed       FAIL, 25 passed
   setup at ss                         +0.007 ns             -0.507 ns (15 endpoints)
   hold                                +0.017 ns             +0.028 ns
   clocks (sign-off)                   2 items fail          pass
   slew pins at ss / tt / ff           284 / 93 / 40         62 / 29 / 8
   capacitance pins at ss              1                     1 (place13279/X, 467 fF)
   antenna nets                        16                    12
   own check, core_clk skew ss / ff    1.680 / 0.576 ns      0.581 / 0.214 ns
   own check, clock-pin slew at ss     1.790 ns on 32 pins   0.752 ns on 1 pin
   own check, mean insertion ss / ff   4.346 / 1.616 ns      4.117 / 1.534 ns
   region west / hub built             70.3% / under 70%     73.2% / 71.0%
   utilization                                               50.5% (target 47%, window 2)

Sign-off's clocks check failed only because the open-items list still
held the reduced outline's clock row, and frozen, equivalence, DRC, LVS
and routing passed. The own pin comparison could not run, because this
clone built the base only to placement, and it counts as failed.

The twins took the reduced outline's clock skew at ss from 1.680 to 0.581
ns and its clock slew misses from 32 pins to one. The wire-length bound
took the slew misses from 284 to 62 pins, but cost 0.5 ns of setup that
the ECO round's sizing could not win back, and 0.8% of cell area (the repair's own count).

Decision
========

Commit ``f58eecd`` takes the wire-length bound out again, and run r37
builds both outlines on the tree of ``338dcec``. The reduced outline's
tree of this run is the one that ``338dcec`` builds, because both of its
splits hang on clock buffers, so r37 starts the reduced outline from it.
