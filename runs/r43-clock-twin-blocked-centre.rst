==========================================================
r43: a twin for a clock buffer whose load centre lies on a macro (base)
==========================================================

Commit ``89c75d9`` (on top of r42's fitted capacitances), base restarted at
the tree stage from r41's placement in a new clone, 7 threads. The tree
stage's centring passes over a buffer whose loads' centre lies on a macro;
in r41 that left ``clkbuf_6_14__f_core_clk_regs`` in the channel north of
bank 0 driving 11 leaf buffers there and 4 loads in the channel between
banks 0 and 2 (2,538 um of net, 1.02 ns of slew at its leaf buffers, the
latest registers of the tree). The change splits such a buffer's loads at
their widest empty band of 100 um or more, when both groups can be
centred, and hangs the far group on a twin.

.. code-block:: text

   [INFO FLW-0954] clkbuf_6_14__f_core_clk_regs: 3 of 14 loads of a buffer whose load centre lies on a macro go to a twin buffer

The tree itself differed from r41's, since the builder's estimates read the
fitted capacitances (other level-1 buffers split: 6_42 and 6_60 instead of
6_43, 6_56, 6_60 and 6_62). A first start of the route stage overlapped
with a second by mistake in the same folder; both were stopped and the
stage started again.

.. code-block:: text

                                       r41 (base)        r42 (base)        r43 (base)
   setup on global-route parasitics    +0.40 ns          -0.05 ns          -0.14 ns
   global route overflow               243               224               288
   extracted setup / hold before ECO   +0.262 / +0.027   +0.535 / -0.000   +0.382 / -0.036 ns
   ECO round                           closed            closed            did not close
   sign-off setup / hold               +0.261 / +0.051   +0.535 / +0.034   +0.382 / -0.036 ns
   slew pins at ss / tt / ff           68 / 3 / 0        111 / 23 / 19     39 / 10 / 8
   worst slew pin                      1.439 ns          3.725 ns          3.84 ns (place14031/A and a diode)
   clocks (sign-off)                   met               2 items           219.23 ps at tt on the stray register
   own check, skew ss / ff             1.110 / 0.409     0.815 / 0.288     0.935 / 0.347 ns
   own check, clock-pin slew at ss     1.018 ns, 28      0.816 ns, 22      0.874 ns, 17 pins
   cells                               41,880            42,165            41,751
   sign-off                            OPEN              FAIL              FAIL, 25 passed; failed: slack;
                                                                           open: clocks, electrical

The ECO round's first attempt stopped on a pin without an access point
(DRT-1231); its second found no free site beside the listed cell
(``g_port[1].u_ingress/occupancy[8]``) to move it one site, so make kept
the router's database: hold stayed at -0.036 ns (port 11's head buffer
into level-1 node 5's scan input) and the stray register of bank 5, 890 um
from its buffer in this tree, was not moved, which failed the clocks check
at tt as in r39. The skew's ends were port 12's ingress (earliest, 3.799
ns, as in r41) and port 7's head buffer (latest); the registers under
``clkbuf_6_14`` were no longer the latest.

What it decided
===============

The split did what it was written for on ``clkbuf_6_14``, but the run
cannot tell its effect apart from the fitted capacitances', and its ECO
round failed on a placement case of its own (no free site beside a cell
whose pin had no access point), so it is not in the flow (commit
``261fff2``). The ECO round's shift to a free site needs a fallback for a
cell with both sides taken; not yet written.
