==============================================
r12: detailed routing of both outlines
==============================================

Both outlines were routed in detail from r11's global routes with the
flow's router (7 threads each, up to 64 iterations).

The first attempt kept the flow's antenna repair after detailed routing.
The base's main route reached 4 violations; check_antennas then found 472
nets over the ratio and the repair placed 1,407 diodes. The next route
started at 17,230 violations and stalled near 1,100 after five iterations
(1,345, 1,133, 1,116, 1,104), because the diodes sit beside the gates in
the hub and the strips, which are placed at 66 to 69%. It was stopped. The
antenna repair moved to the ECO stage, which routes the block again in
full after its repairs, and both outlines were routed once more without
it.

.. code-block:: text

   iteration     0       1       2       3      ...    last
   base          30,469  15,269  14,097  2,477         4 (34 minutes)
   reduced       29,988  15,461  14,574  2,822  707, 531, 419, 319 at 11, stopped

The base ended with 4 violations, all met1 shorts between one level-3 merge
net and bank 3's obstruction (r13). The reduced outline stayed at several
hundred violations from the sixth iteration on, around the hub's mouth
and over bank 1, where its global route had counted 292 overflow over the
macros; it was stopped after 11 iterations to give the machine to the
base's ECO stage. Its floorplan needs the same gap and mouth changes as
the base before it is routed again.
