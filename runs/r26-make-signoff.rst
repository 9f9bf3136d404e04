=====================================================
r26: make signoff of one commit, both outlines
=====================================================

``make signoff`` of commit ``76724c0`` in a clean clone, with
``SIGNOFF_ARGS=--record`` so that sign-off writes its figures into
``runs/signoff.csv``, on 7 threads for each outline:

.. code-block:: sh

   make -k signoff-base FLOW_THREADS=7 SIGNOFF_ARGS=--record
   # started once the base's 3_place.odb existed, beside the base:
   make -k signoff-reduced FLOW_THREADS=7 SIGNOFF_ARGS=--record

The two halves are the two prerequisites of ``make signoff``. The reduced
outline's make was started after the base's placement, since its frozen
netlist is derived from the base's ``3_4_place_resized.odb`` and its own
make would otherwise have placed the base a second time beside the
first. Nothing was carried over from an earlier run and no stage was
restarted.

Base
====

The flow of ``76724c0`` is that of ``062fa6c``, on which run r24 was
carried, and the base came out the same to the cell: 3,180,285 um of
global route with 230 overflow (the allowed macro-edge residue), a
detailed route that reached 0 violations and three antenna rounds, and an
ECO round that took setup from -9.28 to -1.00 ns:

.. code-block:: text

   place 3.5 min (global placement), global route 18.4 min, detailed route 49.1 min
   took the ECO round's database: setup WNS, TNS, hold WNS
     -9.277 -55.073 -0.019 before, -1.001 -19.082 0.053 after

.. image:: r26-base-routed.png

Sign-off (``signoff run ... -D variant=base --record``):

.. code-block:: text

   OPEN  antenna      5 nets, worst net13852 on met1 at g_port[11] head buffer (ratio 1,481 against 400)
   OPEN  electrical   slew at ss 175 pins (worst g_level1[5] _696_/A 4.143 ns), at tt 25, at ff 17;
                      capacitance at ss 5 pins (worst g_level1[5] place10687/X 472 fF), at tt 2
   OPEN  slack        setup/func/ss -1.0008 ns, g_level1[5] head_word[31] to head_word[1],
                      49 of 17,320 endpoints; 47 of 48 items pass, hold +0.053 ns at ff
   PASS  drc 3 of 3, lvs 10 of 10, routing 6 of 6, equiv, rtl, crossings, clocks, power, ir,
         gatesim, bench, coverage, mutants, sdc, constrained, exceptions, goals and the rest
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fieldfare_hpf-base (not signed off): 25 passed; open: antenna, slack, electrical

Figures: 40,222 placed cells, 503,248 um2 of cells, 2.448 m of wire,
108.7 mW at ss, static drop 0.34% (5.37 mV), mean ``core_clk`` arrival
3.81 ns at ss.

The project's own checks, run by the same make:

.. code-block:: text

   scan_shift   pass       xprop   pass       floorplan   pass
   clock_tree   slow: MISS core_clk skew 1.443 ns against 0.500 ns, clock-pin slew 0.962 ns
                on 10 pins against 0.750 ns; mean insertion met
                fast: MISS core_clk skew 0.545 ns against 0.200 ns; mean insertion met

The path report (``scripts/reports/paths.tcl`` on the final database with
sign-off's ss SPEF):

.. code-block:: text

   ser_* (5.0 ns budget)            +2.513 ns   cl_throttle* (5.6 ns budget)  +4.535 ns
   SRAM read data (dout1)           +1.125 ns at the least (bank 2)
   SRAM read address (addr1)        +0.610 ns at the least (bank 4), worst slew 0.765 ns (bank 1)
   hold cells                       536, none on a failing setup path; least setup slack through one +4.698 ns

Reduced
=======

The reduced outline implements the frozen netlist that ``flow/frozen.tcl``
derived from the base's ``3_4_place_resized.odb`` (5,433 buffers removed,
8,423 flops on 16 chains in the base's order), with the base's committed
pin file:

.. code-block:: text

   placed density   west 63.1%, east 61.6%, hub 63.0% (budget 65%)
   global route     408 overflow, 18.7 min; setup met at global route within
                    the 0.6 ns margin (worst +0.59 ns), hold +0.04 ns
   detailed route   6 violations at bank 3's south-west corner from about the
                    21st iteration, cleared at about the 46th; 1 h 41 min
                    (base: 49 min), 2.412 m of wire
   antenna repair   84 violations after the route; the first round's reroute
                    closed and left 19; the second round's reroute was at 1
                    violation from about its 7th iteration to past its 40th
                    when this was written

The make stopped with the session that ran it, in the second antenna
round's 53rd iteration, still at 1 violation; no ``5_2_route.odb`` was
written, so the reduced outline's ECO round, finishing steps, hand-off
views, sign-off and own checks of r26 never ran. Its first round had
reached 0 routing violations in 35 minutes (3,830 after the diodes went
in, then 818, 577, 210 and down to 0 by its 16th iteration). Run r30
takes one round for the reduced outline.
