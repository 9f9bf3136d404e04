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
nets (run r25), and nets whose length no drive strength covers. The trial
was not put into the flow: it was written while run r26 was building the
release from commit ``76724c0``, and the release is that commit's flow. As
an ECO step it would run after the setup and hold repair, and the ECO
round's existing legalization and reroute of resized cells' nets would
carry it.
