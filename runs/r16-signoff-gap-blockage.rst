=====================================================================
r16: the base routed on r15's floorplan, with a whole sign-off run
=====================================================================

r15's placement and tree were routed by the flow as committed (global
route with the macro-edge residue allowed, detailed route to 0 violations
in 13 iterations, 34 minutes on 7 threads), filled and written to GDS, and
``signoff run signoff/fieldfare_hpf.toml -D variant=base --record`` ran on
it. No ECO stage. This is the best routed database of the base so far.

.. image:: r16-base-routed.png

.. list-table:: signoff, r13 against r16
   :header-rows: 1

   * - item
     - r13
     - r16
   * - setup at ss
     - -5.80 ns, 257 endpoints
     - -2.43 ns, 178 endpoints
   * - hold at ss / ff
     - -0.39 / -0.22 ns
     - met / -0.10 ns (78 endpoints)
   * - removal in shift at ss (core_rst_n)
     - -0.62 ns
     - -0.54 ns
   * - slew and capacitance pins over at ss
     - 1,014 and 59
     - 641 and 49
   * - clock slew at tt, port-register skew
     - 503 ps, 1.0 ns
     - 331 ps, met
   * - router violations, LVS
     - 4 shorts, fails on them
     - 0, pass
   * - antenna nets
     - 472
     - 429

.. code-block:: text

   PASS  lock design size structure bench grid placement crossings macros equiv parasitics
   PASS  corners coverage gatesim mutants exceptions constrained sdc power ir rtl
   OPEN  antenna      429 nets break an antenna rule
   OPEN  electrical   slew 641 pins over at ss, worst ser_data[3] 6.34 ns; capacitance 49 pins
   OPEN  slack        setup/func/ss -2.43 ns (178), hold/func/ff -0.10 ns (78), removal/shift/ss -0.54 ns
   OPEN  clocks       slew/func/tt 331 ps (82 of 8,439 pins)
   routing and lvs pass their own items; each fails only on a pending row that
   described r13's shorts, which are gone

Own checks on this database (``scripts/own_checks base``): scan shift,
four-state simulation, floorplan (utilization 40.3%, 513,681 um2 with
taps) and the clock-tree check at ff pass; at ss the clock-tree check
misses with 0.917 ns of slew on 33 pins of the clock gates' tree.

The worst setup path now lies inside level-1 node 5 in the east strip
(head word to second entry), no longer across the centre-east gap. The
worst slews are the serializer outputs, whose registers sit with the
packer in the hub, 1.5 mm from the east pins; the next placement should
pull the packer's output register to the east strip or give those nets
repeaters.

DRC passed all 3 items in this run (695 s; the SRAMs are black boxes to
it and density was not checked). Figures: 38,067 placed cells, 494,384
um2 without taps, wire 2.478 m, power 108.8 mW, static drop 0.34% (5.5
mV), core_clk latency 4.80 ns and skew 2.13 ns at ss, setup +3.25 ns at
tt.
