==========================================================
r42: estimates on capacitances fit to sign-off's extraction
==========================================================

Why
===

On r39's routed base, the nets behind the slew misses at ss were compared
between the flow's estimate and sign-off's extraction, in one openroad
session (a global route of the final database, ``estimate_parasitics
-global_routing -spef_file``) and against sign-off's SPEF. With the wire
resistances of run r38 the resistance agreed to a few percent on every
net; the capacitance did not:

.. code-block:: text

   net                                   C estimate  C extracted  R estimate  R extracted  slew est / ext
   g_bank[5].u_bank_ram/net10249         0.1954 pF   0.2584 pF    1,990 ohm   1,978 ohm    0.496 / 0.793 ns
   g_bank[6].u_bank_ram/net10789         0.1755      0.2228       1,649       1,680        0.548 / 0.941
   net14822 (place12098)                 0.2059      0.2643       2,259       2,238        0.549 / 0.846
   net15103 (output644)                  0.2268      0.2501       2,222       2,183        0.590 / 0.769
   g_level1[5].g_link.u_link/net15984    0.2141      0.2160       2,130       2,095        0.543 / 0.807

Across the 28 nets the capacitance ratio ran 0.98 to 1.35 and the
resistance ratio 0.83 to 1.23, so the route stage's slew repair, with its
20% margin on the estimate, saw most of these nets under 0.6 ns.

A least-squares fit of each layer's capacitance per micron to sign-off's
extraction of that base, over the 16,247 nets with more than 20 um of wire
(``scripts/views/fit_layer_capacitance.py``; ground and coupling
capacitance together, as static timing without crosstalk reads them):

.. code-block:: text

               met1      met2      met3      met4     (fF/um)   fit error per net, 5th/50th/95th
   platform    0.172     0.136     0.215     0.148
   ss (max)    0.194     0.177     0.215     0.207              -0.15 +0.01 +0.12
   tt (nom)    0.188     0.152     0.208     0.193              -0.17 -0.01 +0.11
   ff (min)    0.168     0.138     0.184     0.177              -0.16 -0.01 +0.10

On the nets of more than 300 um the platform's figures summed to 0.87 of
the extraction at ss, 0.92 at tt and 1.03 at ff. Commit ``f472673`` writes
the fit into ``flow/layer_capacitance.tcl``, which ``flow/layer_rc.tcl``
reads for met1 to met4 at each corner (li1 and met5 carry no routed wire
and keep the platform's figures).

Trial, not in the flow: drivers sized for slew at the route stage
=================================================================

The route stage's ``repair_design`` left some nets over its own target
without touching their drivers: on r41's route-stage database, bank 6's
``din0[20]`` read 1.16 ns behind a ``mux2_2`` (``_0998_``, 0.87 ns at its
output), and a ``repair_design`` of its own left it so; a ``mux2_4`` there
gives 0.67 ns and a ``mux2_8`` 0.42 ns. A step that took each such driver a
drive strength up (registers, clock cells, delay cells and ties left out)
ran in the route stage of a first r42 attempt after the slew repair: 69
nets over 0.6 ns, 26 drivers sized in two passes, 52 nets left (their
drivers at their largest size or left out). The setup repair after it
stopped on ``[ERROR EST-0104] inconsistent parasitics state``; the same
error came in a session of its own on r41's database whether the cells were
swapped through the timer or through the database, so the step was taken
out before the run below (commit ``f472673`` has the fit only).

Run
===

Both outlines restarted at the route stage from r41's tree-stage
databases at ``f472673``, in new clones whose build folders were copied
from r41's (first attempt: the clone's checkout was touched after the copy
and make started the whole flow again; stopped within minutes and the
clones made again), 7 threads each.

Base
----

.. code-block:: text

                                       r41               r42
   route stage: slew misses found      175 / 350         283 / 509   (before / after the antenna repair)
     buffers inserted for them         195 / 174         298 / 229
   setup on global-route parasitics    +0.40 ns          -0.05 ns
   global route overflow               243               224
   extracted setup / hold before ECO   +0.262 / +0.027   +0.535 / -0.000 ns
   ECO round                           hold, stray reg.  hold, stray register; three rounds (two
                                                         stopped on a pin without an access point)
   after the ECO round                 +0.261 / +0.051   +0.535 / +0.034 ns
   slew pins at ss / tt / ff           68 / 3 / 0        111 / 23 / 19, worst wire15240/A 3.725 ns
   capacitance pins                    0                 2: bank 0's dout1[3] 85.8 fF (limit 27.56),
                                                         removal_delay_3/X 114.3 fF (limit 100.7)
   antenna nets (sign-off)             0                 6 (cluster data on met3 at hold buffers,
                                                         ratios up to 505.59 against 400)
   clocks (sign-off)                   met               port skew 0.5046 ns (limit 0.5) at bank 7's
                                                         write pointer; dl_clk slew 150.25 ps at tt
   own check, skew ss / ff             1.110 / 0.409 ns  0.815 / 0.288 ns
   own check, clock-pin slew at ss     1.018 ns, 28 pins 0.816 ns, 22 pins
   cells, cell area                    41,880, 517,295   42,165, 521,320 um2
   sign-off                            SIGNOFF OPEN      SIGNOFF FAIL, 25 passed; failed: antenna;
                                       (open items of    open: clocks, electrical
                                       57fc8be)

The estimate now reads setup 0.6 ns worse than the extraction gives,
where before it read 0.14 ns better. The worst slew pin is a wire
repeater on the scan-enable network (``net16415``: four ``bufbuf_16``
scan-enable buffers in the hub and ``wire15240`` 600 um east), and bank 0's
``dout1[3]`` drives a repeater 19 um away and an antenna diode at 85.8 fF
against its Liberty limit of 27.56. Neither was looked at further.

Reduced outline
---------------

Stopped after its route stage, which ended at -2.63 ns on global-route
parasitics (r41: +0.46). The repair after the antenna repair found 515
slew misses and inserted 252 buffers, and the setup repair ended at
-2.269 ns on bank 6's write data (``din0[29]``), TNS -54.9 ns. The path
(placement estimate on that database, -2.56 ns): from port 13's ingress
occupancy register through the pair arbiter's grant (``_0391_``) across
the block to bank 6's write-data multiplexer (``_0988_``, a ``mux2_8``,
13.1 ns of arrival), then six ``buf_16`` wire repeaters of about 0.5 ns
each to the SRAM pin (4.5 ns). The multiplexer stands more than 2 mm
from its bank in this outline; the slew repair on the higher capacitance
split that wire into more repeaters than before.

What it decided
===============

The fit makes the estimate's capacitance right on average, and the
base's setup and own clock-tree figures improved, but the repairs it drove
moved the misses rather than removing them: more slew pins, new antenna
nets and two clock items in the base, and -2.63 ns at global route in the
reduced outline. The flow went back to the platform's capacitances (commit
``261fff2``, after the trial branch was merged in ``7573699`` so that its
commits stay in the history). Not tried yet: the fit with a repair whose
slew margin is set from the fit's error, and the placement of the pair
arbiters' write-data multiplexers next to their banks.
