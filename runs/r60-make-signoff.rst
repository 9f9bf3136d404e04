===================================================================
r60: the ECO stage's antenna rule, and make signoff of the head
===================================================================

Why
===

In run r59 the reduced outline's sign-off failed on one antenna net
(``net12350`` on met2 at ``place12348/A``, ratio 609.04 against 400). The
ECO stage's timing round had been stopped by the 3,600 s session limit
while it routed the diodes of its third antenna pass. ``flow/eco_round.sh``
counted a round so stopped as closed with the last database that it had
written, and make's choice between databases compares setup, hold and
slew pins only, so that database reached sign-off. The first repeaters
round of the same run was stopped by the limit in its second antenna
pass as well, and its database, with 2 antenna nets that OpenROAD's
check counted, was the one the timing round started from.

Commit ``122d6ba`` changes the rule by which a round closes, in every
round of the stage (first repeaters, timing, last repeaters) and in both
outlines, and r60 lays the design out again with it.

The rule
========

A round closes only when

- its session ends on its own, without error: a session that the time
  limit stops (``timeout``'s status 124) does not close its round,
  whatever it wrote before;
- its antenna passes have run to their end, which follows from the
  first: ``flow/eco.tcl`` writes the round's antenna counts
  (``OUT.antenna``) only after its last pass; and
- OpenROAD's ``check_antennas`` on the database that the round leaves
  finds no net that the same check on the round's input passed
  (``flow/eco_antenna_verdict.tcl``). ``flow/eco.tcl`` runs the check on
  its input when it starts (``OUT.antenna_input.rpt``) and keeps the
  check of each database that it writes (``OUT.antenna_written.rpt``).

The verdict cannot be given, and the round does not close, when a file
is missing, a line of ``OUT.antenna`` does not parse, or a report names
a number of nets other than its check counted. A round that does not
close leaves its database as ``OUT.not-taken``, and the stage goes on
from the round's input, as it did before for a round whose route did not
close. make's choice between databases (setup, hold and slew pins) is
unchanged.

OpenROAD's check is not sign-off's: on r59's reduced router's database
it counts 4 antenna nets (``g_bank[4].u_pair_arbiter.grant[0]``,
``net10245``, ``net10308``, ``net16615``, on macro pins and met3), where
sign-off's antenna check passed r54's reduced outline, built by the same
flow up to that database. So the rule compares each database with its
input on one checker, and does not claim that a database it takes passes
sign-off's check.

The rule on run r59's databases
===============================

``runs/r60-antenna-rule-replay.sh INPUT ROUND WORK`` runs OpenROAD's
check on a round's input and on the database that the round left, each
in a session of its own, and gives the verdict of
``flow/eco_antenna_verdict.tcl`` on them. On r59's reduced outline:

.. code-block:: text

   timing round: input 5_4_repeat.odb (the first round's database),
   database 5_5_eco.odb (taken by the rule before, sent to sign-off)
     input 2
     written 1
     antenna nets 2 in its input, 1 in its database, 1 not in its input: net12350
     verdict exit status 1

   first repeaters round: input 5_3_fillcell.odb (the router's),
   database 5_4_repeat.odb
     input 4
     written 2
     antenna nets 4 in its input, 2 in its database, none new
     verdict exit status 0

So the antenna check alone refuses the timing round's database, on
``net12350``, the net that sign-off failed. The first round's database
passes the antenna check, but its session was stopped by the limit, and
the new rule refuses it for that alone.

The same rule, through ``flow/eco_round.sh``, on stand-in sessions (a
command in place of OpenROAD, run from the repository's root):

.. code-block:: text

   a session that writes OUT and OUT.closed, then is stopped by a 3 s limit
     rule before (eco_round.sh of 7d1389f):
       closed in session 1: stopped after it had written its database   (rc 0)
     new rule:
       not closed: session 1 stopped by the 3 s limit; last line of new.log:
       wrote   (rc 1; OUT renamed OUT.not-taken)

   a session that ends on its own and leaves the counts and reports of
   r59's timing round
     new rule:
       not closed: session 1 ended, but antenna nets 2 in its input, 1 in
       its database, 1 not in its input: net12350   (rc 1)

The verdict on bad inputs, each copied from the timing round's replay
and spoiled once:

.. code-block:: text

   written count 2 against 1 net in the report
     antenna verdict: .../round.antenna_written.rpt names 1 nets, its check counted 2   (rc 2)
   "written one" in OUT.antenna
     antenna verdict: unparsed line in .../round.antenna: written one                    (rc 2)
   no input report
     antenna verdict: no .../round.antenna_input.rpt                                     (rc 2)
   no OUT.antenna
     antenna verdict: no .../round.antenna                                               (rc 2)
   the input's report as the round's, counts 2 and 2
     antenna nets 2 in its input, 2 in its database, none new                            (rc 0)
   both reports empty, counts 0 and 0
     antenna nets 0 in its input, 0 in its database, none new                            (rc 0)

One whole round with the new ``flow/eco.tcl`` ran before the layout
run: the last repeaters round on a copy of r59's base timing-round
database and its extraction, 6 threads, outside the build. It closed in
its first session, with ``closed in session 1; antenna nets 0 in its
input, 0 in its database, none new``.

Run
===

``make signoff`` of commit ``122d6ba`` in a clean clone, with
``SIGNOFF_ARGS=--record``, on 7 threads for each outline, as r54 and
r59: ``make -k signoff-base FLOW_THREADS=7 SIGNOFF_ARGS=--record`` from
14:36 on 2026-12-29, and ``make -k signoff-reduced`` with the same
arguments from 15:04, once the base's ``3_place.odb`` existed. A CI run
(``.ci/run`` in another clean clone, rc 0) ran beside it from 15:12 to
15:45. The clone's ``runs/signoff.csv`` is not carried into the
repository.

Base
====

Up to the router's database the figures are r59's (0 router
violations; setup +0.262 ns, hold +0.027 ns and 68 slew pins on the
flow's extraction). The ECO stage, with the new rule:

.. code-block:: text

   first repeaters round    23 repeaters, 2 twins (clknet_6_14 377 um away,
                            clknet_1_1_0_core_clk 899 um away); DRT-1231 on
                            u_timing_unit/orbit[55] RESET_B in its first session;
                            closed in session 2; antenna nets 0 in its input,
                            0 in its database, none new
   timing round             39 drivers sized (15 pins left over 0.75 ns in its
                            session); antenna 9 -> 1 -> 0 nets in two passes;
                            closed in session 1; antenna nets 0 in its input,
                            0 in its database, none new
   make's choice            taken: 0.242 0.000 0.048 12 against the router's
                            0.262 0.000 0.027 68 (r59: the same)
   last repeaters round     closed in session 1; antenna nets 0 in its input,
                            0 in its database, none new
   make's choice            taken: 0.417 0.000 0.045 0 (r59: the same)

Sign-off (``signoff run --record`` in the make), ended at 20:28:

.. code-block:: text

   verdict                     SIGNOFF PASS fieldfare_hpf-base: 28 passed; not
                               applicable: lock, frozen, rebuilt, levels, faults,
                               record
   setup at ss / hold          +0.417 ns / +0.045 ns
   figures line                the same as r59's in every figure (synthesis
                               cells 32,056; cell area 5.191e+05 um2; wire
                               length 2.3892e+06 um; power 110.28 mW; 40,469
                               timed endpoints); the report's figures differ from
                               r59's only in the RTL simulation's run time

Each round of the base closed within the limit, so the new rule took
what the rule before would have taken, and the base is signed off by a
``make signoff`` of the head again. The own checks were running when
this record was written, and no picture of r60's base was made; its
figures are r59's, whose picture is ``r59-base-routed.png``.

Reduced outline
===============

The detailed route ended at 18:27 with 0 violations (the router's
summary on the flow's extraction was not read before this record was
written). ECO stage, as far as it had run when this record was written
(20:30):

.. code-block:: text

   first repeaters round    36 repeaters, no twin; DRT-1231 on level-2 node 2's
                            count[0] RESET_B in its first session (the cell
                            mirrored in place in the second); not closed:
                            session 2 stopped by the 3600 s limit, so the
                            timing round started from the router's database
                            (in r59 this round's stopped session had been
                            taken)
   timing round             running

So the new rule refused the reduced outline's first round in this run,
which the rule before would have taken. The reduced outline's sign-off
had not been reached when this record was written, and the session that
ran the make ends before it can be; the reduced outline of r60 is to be
finished by starting ``make -k signoff-reduced FLOW_THREADS=7
SIGNOFF_ARGS=--record`` again in the same clone, which redoes its ECO
stage from the router's database.

Reading
=======

The new rule refuses r59's reduced timing-round database on
``net12350`` by its antenna check alone, and refuses every round that
the time limit stops. In the base every round closed within the limit
and the stage took the same databases as in r59: SIGNOFF PASS, 28
passed, figure for figure r59's. In the reduced outline the first round
was stopped by the limit again, and the stage went on from the router's
database; whether the reduced rounds close still depends on the
machine's load, but a round that does not close now leaves its input in
place instead of a database whose antenna repair stopped partway.
