====
Runs
====

Every run of the flow that decided something, newest last. Timing is the
flow's own report at ss unless the record says otherwise; WNS and TNS are
setup, hold is the worst hold slack. "Cells" counts standard cells without
taps or fill. Area is the flow's design area less the macros, after the
clock tree, or signoff's on the extracted layout from r13 on. Overflow is
the global router's total; DRC counts the detailed router's violations.

.. list-table::
   :header-rows: 1

   * - run
     - variant
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - base
     - clock tree
     - +1.46
     - 0
     - +0.15
     - not routed
     - not routed
     - 56,766 placed
     - 627,379
   * - r02
     - base
     - clock tree
     - -5.95
     - -7,944.5
     - -5.00
     - not routed
     - not routed
     - 34,573 synthesized
     - not kept
   * - r03
     - base
     - clock tree
     - +1.20
     - 0
     - +0.15
     - not routed
     - not routed
     - 45,141
     - 605,749
   * - r04
     - base
     - clock tree
     - +0.80
     - 0
     - +0.14
     - not routed
     - not routed
     - 38,644
     - 499,759
   * - r04
     - reduced
     - clock tree
     - +0.78
     - 0
     - +0.11
     - not routed
     - not routed
     - 38,486
     - 497,298
   * - r05
     - base
     - clock tree
     - +1.22
     - 0
     - +0.15
     - not routed
     - not routed
     - 38,694
     - 499,460
   * - r05
     - reduced
     - clock tree
     - +0.94
     - 0
     - +0.11
     - not routed
     - not routed
     - 38,673
     - 496,754

   * - r06
     - base
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 21,066 in 18,076 gcells
     - not routed
     - as r05
     - as r05

   * - r07
     - base
     - detailed placement, failed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 611 cells not legalized
     - not kept

   * - r08
     - base
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 49,616 in 11,732 gcells
     - not routed
     - not kept
     - not kept

   * - r09
     - base
     - global route on the placement
     - not timed
     - not timed
     - not timed
     - 3,975
     - not routed
     - not kept
     - not kept
   * - r09
     - reduced
     - global route on the placement
     - not timed
     - not timed
     - not timed
     - 7,524
     - not routed
     - not kept
     - not kept
   * - r10
     - reduced
     - global route on the placement
     - not timed
     - not timed
     - not timed
     - 85 (v3, kept)
     - not routed
     - see record
     - see record
   * - r11
     - base
     - global route
     - +0.05 (placement RC)
     - 0
     - -0.03 at ff
     - 414 (allowed)
     - not routed
     - not counted
     - not counted
   * - r11
     - reduced
     - global route
     - +1.75 (placement RC)
     - 0
     - -0.05 at ff
     - 651 (allowed)
     - not routed
     - not counted
     - not counted
   * - r12
     - base
     - detailed route
     - see r13
     - see r13
     - see r13
     - 414
     - 4
     - 38,246
     - 495,331
   * - r12
     - reduced
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 651
     - 319 at iteration 11
     - not counted
     - not counted
   * - r13
     - base
     - GDS, whole sign-off
     - -5.80
     - signoff: 257 endpoints
     - -0.39 ss, -0.22 ff
     - 414
     - 4 (shorts)
     - 38,246
     - 495,331
   * - r14
     - base
     - ECO, GDS, whole sign-off
     - -17.08
     - signoff: 607 endpoints
     - -0.94 ss, -0.38 ff
     - 406
     - 0
     - not kept
     - 498,370 (signoff, no taps)
   * - r15
     - base
     - global route
     - +0.30 (placement RC)
     - 0
     - -0.04 at ff
     - 304 (185 in the final report)
     - not routed
     - not counted
     - not counted
   * - r16
     - base
     - GDS, whole sign-off
     - -2.43
     - signoff: 178 endpoints
     - met ss, -0.10 ff
     - 304 (allowed)
     - 0
     - 38,067
     - 494,384 (signoff, no taps)
   * - r17
     - base
     - global route (r16's tree)
     - -2.25 (-0.92 core_clk)
     - flow: 16 endpoints
     - +0.10 (margin)
     - 232
     - not routed
     - not counted
     - not counted
   * - r18
     - base
     - make signoff, clean checkout
     - -1.24
     - signoff: 32 endpoints
     - +0.07 (tt)
     - 246 (trial), allowed
     - 0
     - 38,425
     - 499,575 (signoff, no taps)
   * - r19
     - base
     - GDS, ECO (r19f), partial sign-off
     - -1.05; -0.76 after the ECO
     - signoff: 27; 22 after the ECO
     - removal -0.67; met after the ECO
     - 246 (allowed)
     - 0
     - not counted
     - not counted
   * - r20
     - base
     - GDS after the ECO, whole sign-off
     - -1.43
     - signoff: 22 endpoints
     - +0.067 (ff)
     - 265 (allowed)
     - 0
     - 40,839
     - 508,620 (signoff, no taps)
   * - r21
     - base
     - GDS without the ECO (r21n), whole sign-off
     - -2.08
     - signoff: 59 endpoints
     - removal -0.62 (shift)
     - 265 (allowed)
     - 0
     - 41,043
     - 512,567 (signoff, no taps)
   * - r22
     - base
     - clock tree on r20's placement, no repair
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - r20's
     - r20's
   * - r23
     - base
     - GDS (router's database; ECO round not taken), sign-off
     - -0.99
     - signoff: 57 endpoints
     - removal -0.73 (shift)
     - 233 (allowed)
     - 0
     - 40,027
     - 503,168 (signoff)
   * - r24
     - base
     - make signoff (carried across commits), GDS, sign-off
     - -1.00
     - signoff: 49 endpoints
     - met, removal met
     - 230 (allowed)
     - 0
     - 40,222
     - 503,248 (signoff)
   * - r24
     - reduced
     - detailed route (unfinished)
     - met at global route within 0.6 ns margin
     - not timed
     - not timed
     - 408
     - 6 left
     - not counted
     - not counted
   * - r25
     - base
     - global route from r24's tree, timing-driven option (trial)
     - not timed
     - not timed
     - not timed
     - 230, route unchanged
     - not routed
     - r24's
     - r24's
   * - r26
     - base
     - make signoff of one commit, GDS, sign-off
     - -1.00
     - signoff: 49 endpoints
     - +0.053 (ff), removal met
     - 230 (allowed)
     - 0
     - 40,222
     - 503,248 (signoff)
   * - r26
     - reduced
     - make signoff of one commit: detailed route; stopped in the second antenna round, no routed database
     - +0.59 at global route
     - not timed
     - +0.04 at global route
     - 408
     - 0 after about 46 iterations
     - not counted
     - not counted
   * - r27
     - base
     - level-2 node 2 in channel A, global route (trial)
     - not timed
     - not timed
     - not timed
     - 14,235
     - not routed
     - not counted
     - not counted
   * - r28
     - base
     - slew drivers sized up on r24's ECO database (trial)
     - unchanged
     - not timed
     - not timed
     - r24's
     - not routed
     - r24's
     - r24's
   * - r29
     - reduced
     - corner capacity at bank 3, global route (two trials)
     - not timed
     - not timed
     - not timed
     - 2,747 and 7,786
     - not routed
     - r26's
     - r26's
   * - r30
     - base
     - make signoff of the release commit, GDS, sign-off
     - -1.00
     - signoff: 49 endpoints
     - +0.053 (ff), removal met
     - 230 (allowed)
     - 0
     - 40,222
     - 503,248 (signoff)
   * - r30
     - reduced
     - make signoff of the release commit, GDS, sign-off (ECO round stopped, router's database)
     - -0.06
     - signoff: 11 endpoints
     - +0.014 (ff, shift)
     - 408
     - 0
     - 40,424
     - 503,753 (signoff)
   * - r31
     - base
     - placement density 0.62, global route (trial)
     - +0.053 at global route
     - not timed
     - not timed
     - 516
     - not routed
     - not counted
     - not counted
   * - r32
     - reduced
     - clock trunk in the north channel, tree and global route on r30's placement; ECO retry on r30's routed database (trials)
     - +0.42 at global route
     - not timed
     - -0.48 at global route
     - 361
     - not routed (ECO attempt 2 stopped after 44 min)
     - not counted
     - not counted
   * - r33
     - base
     - make signoff of the release commit, GDS, sign-off (the same layout as r30)
     - -1.00
     - signoff: 49 endpoints
     - +0.053 (ff), removal met
     - 230 (allowed)
     - 0
     - 40,222
     - 503,248 (signoff)
   * - r33
     - reduced
     - make signoff of the release commit, GDS, sign-off (clock trunk in the north channel, ECO round taken)
     - +0.007
     - 0
     - +0.017 (ff, shift)
     - 361
     - 0
     - 40,270
     - 503,789 (signoff)
   * - r34
     - base
     - merge links with a registered flag, stopped in the first antenna round after detailed routing
     - -0.52 (global route)
     - not reported
     - +0.05 (global route)
     - not reported
     - 0
     - not counted
     - not measured
   * - r35
     - base
     - make signoff with the merge links, GDS, sign-off
     - +0.016
     - 0
     - +0.041 (ff)
     - not reported
     - 0
     - 41,458 (final database, without taps and fill)
     - 515,118 (signoff)
   * - r35
     - reduced
     - the same commit, stopped after global route for run r36
     - +0.60 (global route)
     - not reported
     - +0.05 (global route)
     - not reported
     - not routed
     - not counted
     - not measured
   * - r36
     - base
     - twin clock buffers and a 600 um wire-length bound from the tree stage; the balance diverged, stopped after global route
     - -1.33 (global route)
     - not reported
     - +0.05 (global route)
     - not reported
     - not routed
     - not counted
     - not measured
   * - r36
     - reduced
     - the same from the tree stage to sign-off
     - -0.507
     - signoff: 15 endpoints
     - +0.028
     - 224 (allowed)
     - 0
     - not counted
     - 532,480 (signoff)
   * - r37
     - base
     - final flow from the tree stage, GDS, sign-off (ECO retry after DRT-1231 in a second round)
     - +0.108
     - 0
     - +0.048
     - 288 (allowed)
     - 0
     - 41,030 (final database, without taps and fill)
     - 512,657 (signoff)
   * - r37
     - reduced
     - final flow from r36's tree stage at global route, GDS, sign-off
     - +0.022
     - 0
     - +0.029
     - 224 (allowed)
     - 0
     - 40,963 (final database, without taps and fill)
     - 512,246 (signoff)
   * - r38
     - base
     - estimates on sign-off's wire resistances, from synthesis; stopped in the ECO stage
     - +0.215 (extracted, before ECO)
     - 0
     - -0.015 (extracted, before ECO)
     - 267 (allowed)
     - 0
     - not counted
     - not measured
   * - r38
     - reduced
     - the same, from the base's placement to sign-off
     - +0.077
     - 0
     - +0.022
     - 365 (allowed)
     - 0
     - 41,818 (signoff, with diodes)
     - 517,392 (signoff)
   * - r39
     - base
     - port buffers at their pins, from the placement repair to sign-off
     - +0.262
     - 0
     - +0.051
     - 243 (allowed)
     - 0
     - 41,880 (signoff, with diodes)
     - 517,295 (signoff)
   * - r40
     - base
     - single-register leaf nets in the tree stage; stopped after global route
     - +0.40 (global route)
     - not reported
     - +0.05 (global route)
     - not counted
     - not routed
     - not counted
     - not measured
   * - r40
     - reduced
     - the same
     - -0.43 (global route)
     - not reported
     - +0.03 (global route)
     - not counted
     - not routed
     - not counted
     - not measured
   * - r41
     - base
     - ECO rule for a stray register, from the tree stage to sign-off
     - +0.261
     - 0
     - +0.051
     - 243 (allowed)
     - 0
     - 41,880 (signoff, with diodes)
     - 517,295 (signoff)
   * - r41
     - reduced
     - the same
     - +0.133
     - 0
     - -0.025 (shift mode at ff)
     - 392 (allowed)
     - 0
     - 41,781 (signoff, with diodes)
     - 520,374 (signoff)
   * - r42
     - base
     - capacitances fit to sign-off's extraction, from the route stage to sign-off
     - +0.535
     - 0
     - +0.034
     - 224 (allowed)
     - 0
     - 42,165 (signoff, with diodes)
     - 521,320 (signoff)
   * - r42
     - reduced
     - the same; stopped after global route
     - -2.63 (global route)
     - not reported
     - +0.05 (global route)
     - not counted
     - not routed
     - not counted
     - not measured
   * - r43
     - base
     - twin for a buffer whose load centre lies on a macro, from the tree stage to sign-off
     - +0.382
     - 0
     - -0.036
     - 288 (allowed)
     - 0
     - 41,751 (signoff, with diodes)
     - 519,381 (signoff)
   * - r44
     - reduced
     - r41's reduced outline, ECO stage again with the downlink reset's hold check
     - +0.133
     - 0
     - +0.041
     - 392 (allowed, r41's route)
     - 0
     - 41,782 (signoff, with diodes)
     - 520,384 (signoff)
   * - r45
     - base
     - r41's base, ECO stage again on the same flow
     - +0.261
     - 0
     - +0.051
     - 243 (allowed, r41's route)
     - 0
     - 41,880 (signoff, with diodes)
     - 517,295 (signoff)
   * - r46
     - base
     - r41's base, ECO stage again with slew sizing and antenna diodes
     - +0.260
     - 0
     - +0.042
     - 243 (allowed, r41's route)
     - 0
     - 41,890 (signoff, with diodes)
     - 517,530 (signoff)
   * - r46
     - reduced
     - r41's reduced outline, ECO stage again with slew sizing and antenna diodes
     - +0.114
     - 0
     - +0.043
     - 392 (allowed, r41's route)
     - 0
     - 41,787 (signoff, with diodes)
     - 520,767 (signoff)
   * - r47
     - base
     - twin for a buffer whose load centre lies on a macro, from the tree stage to sign-off (ECO round not taken)
     - +0.181
     - 0
     - +0.010
     - 258 (allowed)
     - 0
     - 42,353 (signoff, with diodes)
     - 522,405 (signoff)
   * - r47
     - reduced
     - the same (ECO round not taken)
     - -0.328
     - -0.596
     - -0.023
     - 372 (allowed)
     - 0
     - 41,479 (signoff, with diodes)
     - 518,696 (signoff)
   * - r48
     - base
     - route stage's slew margin 30% on r47's tree, from global route to sign-off
     - -0.048
     - -0.048
     - +0.046
     - 258 (allowed)
     - 0
     - 42,471 (signoff, with diodes)
     - 526,077 (signoff)
   * - r49
     - base
     - route stage's slew margin 30% on r41's tree, from global route (stopped in detailed routing)
     - -0.74 (global route)
     - not reached
     - +0.05
     - not reached
     - not reached
     - not reached
     - not reached
   * - r49
     - reduced
     - the same (stopped in detailed routing)
     - +0.29 (global route)
     - not reached
     - +0.05
     - not reached
     - not reached
     - not reached
     - not reached
   * - r50
     - base
     - ECO stage with its first repeaters round on r41's layout, to sign-off
     - +0.409
     - 0
     - +0.052
     - 243 (allowed, r41's route)
     - 0
     - 41,969 (signoff, with diodes)
     - 518,397 (signoff)
   * - r50
     - reduced
     - the same (stopped in the timing round: -5.306 ns after the repeaters round)
     - not reached
     - not reached
     - not reached
     - 392 (allowed, r41's route)
     - not reached
     - not reached
     - not reached
   * - r51
     - base
     - ECO stage with rules for twins, buffered removal delay cells, to sign-off
     - +0.330
     - 0
     - +0.048
     - 243 (allowed, r41's route)
     - 0
     - 41,973 (signoff, with diodes)
     - 518,631 (signoff)
   * - r52
     - base
     - ECO stage with a last repeaters round, clock spacing and buffers beside weak drivers, to sign-off (SIGNOFF PASS)
     - +0.417
     - 0
     - +0.045
     - 243 (allowed, r41's route)
     - 0
     - 42,027 (signoff, with diodes)
     - 519,097 (signoff)
   * - r52
     - reduced
     - the same (last repeaters round not taken), to sign-off (SIGNOFF OPEN on electrical)
     - +0.099
     - 0
     - +0.050
     - 392 (allowed, r41's route)
     - 0
     - 41,876 (signoff, with diodes)
     - 521,680 (signoff)
   * - r54
     - base
     - make signoff of commit 3d5f78f from a clean clone, synthesis to own checks (SIGNOFF PASS)
     - +0.422
     - 0
     - +0.046
     - 243 (allowed)
     - 0
     - 42,027 (signoff, with diodes)
     - 519,097 (signoff)
   * - r54
     - reduced
     - the same make, from the base's placement to own checks (SIGNOFF OPEN on electrical; last repeaters round not taken)
     - +0.105
     - 0
     - +0.055
     - 392 (allowed)
     - 0
     - 41,863 (signoff, with diodes)
     - 521,828 (signoff)
   * - r55
     - reduced
     - trial: ECO stage on r54's routed database with repeaters along their route; make kept the router's database (setup +0.046 ns against a 50 ps room), 36 slew pins after the timing round against r54's 58
     - +0.046 (flow's extraction)
     - 0
     - +0.029
     - 392 (allowed)
     - 0
     -
     -
   * - r56
     - base
     - trial: ECO stage of commit 235d447 (kept guides, repeaters along the route, 20 ps room) on r54's routed database; last round taken with 1 slew pin (bank 6's din0[11], 0.89 ns, on 958 um of kept met1); not signed off
     - +0.335 (flow's extraction)
     - 0
     - +0.044
     - 243 (allowed)
     - 0
     -
     -
   * - r56
     - reduced
     - the same trial; timing round taken with 32 slew pins (r54: 58), last round refused at -0.175 ns (a repeater's net on an old detour kept); not signed off
     - +0.030 (flow's extraction)
     - 0
     - +0.032
     - 392 (allowed)
     - 0
     -
     -
   * - r57
     - base
     - trial: ECO stage of commit c8a4d53 (kept guides only where their RC is lower) on r54's routed database, to sign-off: SIGNOFF FAIL on electrical, 2 slew pins (bank 6's din0[11] 0.890 ns, eco_twin_4/A 0.7505 ns); change taken back in aa690ed
     - +0.403
     - 0
     - +0.047
     - 243 (allowed)
     - 0
     - 41,957 (signoff, with diodes)
     - 518,467 (signoff)
   * - r57
     - reduced
     - the same trial, to sign-off: SIGNOFF OPEN on electrical, 32, 12 and 0 slew pins at ss, tt and ff (r54: 58, 16, 7); last round refused at -0.909 ns
     - +0.126
     - 0
     - +0.036
     - 392 (allowed)
     - 0
     - 41,949 (signoff, with diodes)
     - 522,666 (signoff)
   * - r58
     - base
     - trial (cut off): ECO stage of commit 9f46162 (r57's change, no sizing of a wire-dominated slew, clock nets on the incremental route's guides) on r54's routed database; last round taken with 2 slew pins on the flow's extraction; machine replaced before sign-off; taken back in 3789d33
     - +0.385 (flow's extraction)
     - 0
     - +0.048
     - 243 (allowed)
     -
     -
     -
   * - r58
     - reduced
     - the same trial; first round closed, cut off in its timing round
     -
     -
     -
     - 392 (allowed)
     -
     -
     -
   * - r59
     - base
     - make signoff of commit 3789d33 (the head's flow, equal to 3d5f78f's) from a clean clone on a replaced machine: SIGNOFF PASS, 28 passed; own checks as r54
     - +0.417
     - 0
     - +0.045
     - 243 (allowed)
     - 0
     - 42,027 (signoff, with diodes)
     - 519,097 (signoff)
   * - r59
     - reduced
     - the same make, its ECO stage run again after the session that ran it ended: SIGNOFF FAIL, 27 passed; failed antenna (net12350, left by a timing round that the 3,600 s limit stopped in its antenna pass), open electrical (65 / 18 / 10 slew pins)
     - +0.106
     - 0
     - +0.055
     - 392 (allowed)
     - 0
     - 41,864 (signoff, with diodes)
     - 521,827 (signoff)
   * - r60
     - base
     - make signoff of commit 122d6ba (an ECO round closes only when its session ends on its own and adds no antenna net) from a clean clone: SIGNOFF PASS, 28 passed; every sign-off figure r59's
     - +0.417
     - 0
     - +0.045
     -
     - 0
     - 42,027 (signoff, with diodes)
     - 519,097 (signoff)
   * - r60
     - reduced
     - the same make; first ECO round stopped by the limit and not taken; in its timing round when recorded, no sign-off
     -
     -
     -
     -
     - 0
     -
     -

Records: ``r01-area-script.rst``, ``r02-speed-script.rst``,
``r03-depth-8.rst``, ``r04-depth-4.rst``, ``r05-outline-derived.rst``,
``r06-global-route.rst``, ``r07-channel-blockages.rst``, ``r08-taller-s-channel.rst``,
``r09-west-hub.rst``, ``r10-bank-pairs.rst``, ``r11-tree-and-global-route.rst``,
``r12-detailed-route.rst``, ``r13-first-signoff.rst``, ``r14-eco.rst``, ``r15-gap-blockage.rst``,
``r16-signoff-gap-blockage.rst``,
``r17-repair-after-global-route.rst``, ``r18-make-signoff.rst``,
``r19-antenna-jumpers-and-eco.rst``, ``r20-clock-buffers-diodes-eco.rst``,
``r21-repair-after-diodes.rst``, ``r22-clock-balance.rst``,
``r23-balanced-tree-route-order.rst``, ``r24-make-signoff.rst``,
``r25-loop-detour.rst``, ``r26-make-signoff.rst``, ``r27-node-in-channel.rst``,
``r28-slew-sizing.rst``, ``r29-reduced-corner-capacity.rst``,
``r30-make-signoff.rst``, ``r31-place-density.rst``, ``r32-clock-trunk.rst``, ``r33-make-signoff.rst``, ``r34-merge-link-trial.rst``,
``r35-merge-link.rst``, ``r36-clock-twins-wire-length.rst``, ``r37-final-flow.rst``, ``r38-layer-resistance.rst``,
``r39-port-buffers.rst``, ``r40-tree-single-register.rst``, ``r41-stray-register.rst``, ``r42-fitted-capacitance.rst``,
``r43-clock-twin-blocked-centre.rst``, ``r44-downlink-reset-hold.rst`` (r44 and r45),
``r46-eco-slew-sizing-diodes.rst``, ``r47-clock-twin-on-r45-flow.rst``, ``r48-route-slew-margin.rst``,
``r49-route-slew-margin-r41-tree.rst``, ``r50-eco-repeaters-round.rst``,
``r51-eco-repeaters-rules.rst``, ``r52-eco-last-repeaters-round.rst``,
``r54-make-signoff.rst``, ``r55-repeaters-along-route.rst`` (with its change as
``r55-repeaters-along-route.diff``; merged in commit ``235d447`` and
taken back with r57's change in ``aa690ed``), ``r56-eco-kept-guides.rst``,
``r57-eco-kept-guides-rc.rst`` (with its change as ``r57-eco-kept-guides.diff``
and the picture ``r57-reduced-routed.png``), ``r58-eco-wire-dominated.rst``
(with its change as ``r58-eco-wire-dominated.diff``),
``r59-make-signoff.rst`` (pictures ``r59-base-routed.png`` and
``r59-reduced-routed.png``, and the probe ``r59-incremental-route-probe.tcl``),
``r60-make-signoff.rst`` (with ``r60-antenna-rule-replay.sh``). The three kept
diffs each apply with ``git apply`` to commit ``3d5f78f`` (r55's also to the
head, whose flow differs from ``3d5f78f``'s only in the ECO round's closing
rule of commit ``122d6ba``), and are outside the build and CI. Run r53, a trial of the repeaters round on
r41's reduced outline, was cut off with the machine that ran it and left no
record beyond what r55's record says of it.
