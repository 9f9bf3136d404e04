=============================================================
r28: drivers of slew and capacitance misses sized up (trial)
=============================================================

Run r24's routed base left 175 pins over the 0.75 ns slew limit and 5 over
their capacitance limit at ss after the ECO round, and 183 and 7 before it
(run r25), so the misses come from the route stage, where the repair
worked on global-route parasitics. A trial in one openroad session on
r24's ECO database (``5_5_eco.odb``) with the ECO stage's extraction
(``5_5_eco_slow.spef`` and ``_fast.spef``), single thread: each driver of
a net that breaks either limit went to the next drive strength of its
cell, registers, clock buffers and clock gates excepted, three passes:

.. code-block:: text

   before  slew 175  cap 5
   pass 1  105 drivers, 54 sized up   slew 114  cap 3
   pass 2   71 drivers,  4 sized up   slew 116  cap 1
   pass 3   72 drivers,  4 sized up   slew 112  cap 1
   worst setup at ss on this session's constraints: unchanged

The extraction was not redone, so each figure counts only the new pin
capacitances and drive strengths on the old wires: an estimate. What is
left is wire: drivers already at ``buf_16`` on level-1 node 5's detoured
nets (run r25), and nets whose length no drive strength covers.

The same sizing was then tried as a step of the ECO round, after its setup,
hold and removal repair, on run r26's routed base (``5_3_fillcell.odb``
and its extraction, 6 threads). The round's own legalization and reroute
of the resized cells' nets carried it. The first attempt stopped in the
detailed route on a resized driver of ``scan_out[10]``, whose route to the
port broke (``DRT-0206 checkConnectivity``); with port nets left out the
round closed, but the rerouted nets came back longer:

.. code-block:: text

                               setup WNS / TNS at ss      hold    slew  cap
   ECO round (run r26)         -1.001 / -19.082 ns       +0.053   175    5
   ECO round with the sizing   -11.574 / -65.465 ns      +0.054   259   12
                               (and 22 antenna pins after its route)

The 345 nets that the round routed again, 251 cells new or resized, took
new routes through the same crowded channels, and the extracted figures
were worse on every count. The step is not in the flow. Sizing for slew
has to come before detailed routing, at global route, where a resized
driver keeps its route.
