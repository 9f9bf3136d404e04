===================================================================
r47: a twin for a clock buffer whose load centre lies on a macro
===================================================================

Cause
=====

Of run r45's 68 slew pins at ss, 16 were the leaf buffers and the bank 2
clock buffer on ``clknet_6_14__leaf_core_clk_regs`` (0.95 to 1.02 ns): its
level-6 buffer stood in the channel north of bank 0, the centre of its
loads lay on bank 0, so the tree stage's centring passed it over, and the
net ran 2,538 um round the macro. Run r43 split such a buffer's loads at
their widest empty band and hung the far group on a twin, but on top of
r42's fitted capacitances, so that its effect could not be told apart.

Change and run
==============

Commit ``70802e1`` takes r43's split onto the flow of r45 alone. Both
outlines restarted at the tree stage from r41's placements in new clones
at ``fa131a9`` (the ECO round's slew sizing of r46 included), 4 threads
each; the ECO stage was reached at ``c673b1a`` to ``fb99291`` (the clones
took the ECO fixes of r46 before their rounds started, and the base's
round was started again twice, for the diodes' legalization and for a
cell without pin access and without room in its row).

.. code-block:: text

   [INFO FLW-0954] clkbuf_6_14__f_core_clk_regs: 3 of 14 loads of a buffer whose load centre lies on a macro go to a twin buffer
   [INFO FLW-0954] clkbuf_6_51__f_core_clk_regs: 1 of 4 loads of a buffer whose load centre lies on a macro go to a twin buffer
   [INFO FLW-0954] clkbuf_6_58__f_core_clk_regs: 5 of 6 loads of a buffer whose load centre lies on a macro go to a twin buffer
   [INFO FLW-0955] level 1: 7 clock buffers split        (base; 6 in the reduced outline)

.. code-block:: text

                                       r41 base        r47 base         r41 reduced     r47 reduced
   setup on global-route parasitics    +0.40 ns        +0.13 ns         +0.46 ns        -0.04 ns
   global route overflow               243             258              392             372
   extracted setup / hold before ECO   +0.262/+0.027   +0.181/+0.010    -0.136/-0.020   -0.328/-0.001
   slew pins over 0.75 ns after the
     round's sizing (round's session)  44              81               65              34
   ECO round                           (r46)           not taken        (r46)           not taken
   (setup WNS, TNS, hold WNS, slew                     0.221 0.000                      -0.341 -0.615
   pins, after against before)                         0.051 149                        0.054 34 against
                                                       against 0.181                    -0.328 -0.596
                                                       0.000 0.010 116                  0.039 62

.. code-block:: text

                                       r46 base        r47 base         r46 reduced     r47 reduced
                                       (r41's tree)    (router's db)    (r41's tree)    (router's db)
   sign-off setup at ss                +0.260 ns       +0.181 ns        +0.114 ns       -0.328 ns (2 endpoints)
   sign-off hold (worst)               +0.042 ns       +0.010 ns        +0.043 ns       -0.023 ns (shift, dl_rst_n)
   slew pins at ss / tt / ff           41 / 0 / 0      116 / 64 / 56    62 / 22 / 3     62 / 8 / 0
   worst slew pin at ss                1.018 ns        2.642 ns         1.725 ns        1.573 ns
                                                       (bank 4 din0[5])                 (bank 6 din0[21])
   antenna nets                        0               2                0               4
   clocks (sign-off)                   pass            port skew 0.798  pass            pass
                                                       ns at ss, clock
                                                       slew 226 ps at tt
   own check skew ss / ff              1.110 / 0.411   1.269 / 0.450    1.001 / 0.395   1.028 / 0.386
   own check clock-pin slew at ss      1.018 ns, 28    1.036 ns, 13     1.027 ns, 32    1.054 ns, 24
   cells                               41,890          42,353           41,787          41,479
   sign-off                            OPEN            FAIL, 25 passed; OPEN            FAIL, 26 passed;
                                                       failed: antenna, failed: slack;
                                                       clocks           open: antenna, electrical

The twin mended ``clknet_6_14``, but the nets above the split buffers got
longer: in the base ``clkbuf_2_3_0_core_clk_regs`` drove 1.02 ns of slew at
its output and ``clkbuf_6_63`` and ``clkbuf_5_24_0`` read 1.03 to 1.04 ns at
their inputs, so the register tree's slew pins moved rather than went. The
reduced outline lost 0.19 ns of setup before its ECO round (bank 6's write
data from port 13's ingress), which the round's sizing could not win back,
so make kept the router's database, with its shift-mode hold miss on the
downlink reset and 4 antenna nets. The base's round left 149 slew pins
against the router's 116 and make kept the router's database too, so the
ECO round's stray-register move did not stand and sign-off's clocks check
failed on bank 5's stray register (226 ps at tt) as in r39; the port
registers' skew at ss also grew to 0.798 ns against 0.5 (7 of 544 port
registers, port 3's head-buffer write select the latest).

What it decided
===============

The twin is not in the flow (commit ``b19dad1``): where r43 had gained
with it, on fitted capacitances, this run lost setup, hold, port skew and
slew in both outlines. What the split buffer gains at its own leaves it
loses on the nets above it, which the builder had balanced for the
buffer's old place; a split for a blocked centre would have to rebuild the
level above too.
