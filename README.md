# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r54 (make signoff of commit `3d5f78f`), signed off: grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red, clock and repair buffers brown](runs/r54-base-routed.png)

**Release 1.1** is commit `c90d87b`, which adds its notes in `doc/release.rst` (Fieldfare-HPF Release 1.1), on run r54, `make signoff` of commit `3d5f78f` from a clean clone: the base outline is signed off, the reduced outline is not. Release 1.0 was commit `3c3a3d9`, on run r33, with neither outline signed off. Since release 1.0 the RTL has changed once: two credit-based links in the merge tree (`hpf_merge_link`, Fieldfare-HPF Specification, section Merge link) cut the pop loop of level-1 node 5 that missed setup by 1.0 ns in every layout from r20 to r33, at the cost of one core edge on ports 10 to 15 (12 edges with no contention, against the bound of 13). The RTL freeze moved to commit `ac055d8`.

The flow's estimates before detailed routing take each corner's wire and cut resistances from the extraction rules that sign-off uses (run r38), the port buffers stand at their pins (run r39), the ECO stage hangs a register left alone on a far leaf net of the register tree on the nearest leaf net (run r41), the flow's session keeps the shift mode's hold check on the downlink reset (run r44), the ECO stage sizes the drivers of slew misses up on the extracted wires and puts diodes on the antenna nets that its route leaves (run r46), and it now runs in three rounds on extracted parasitics: repeaters and clock twins where sizing cannot mend a slew miss, the timing round, and a last repeaters round that make takes only when it is no worse (runs r50 to r52).

**The base outline is signed off: SIGNOFF PASS, 28 passed**, in run r54, one `make signoff` of commit `3d5f78f` from a clean clone (synthesis, both outlines, ECO stages, `signoff run --record`, own checks and hand-off views). It meets setup at +0.422 ns and hold at +0.046 ns and has no slew, capacitance or antenna miss at any corner. The project's own checks still miss two of the specification's targets on it: the register tree's skew (0.732 ns at ss against 0.5, 0.275 ns at ff against 0.2) and the region densities and utilization window (west strip 72.7% and hub 70.4% built against 70%, utilization 42.3% against 40% +- 2). The reduced outline of run r54 is SIGNOFF OPEN, 28 passed, open on electrical only: 58 slew pins at ss, 16 at tt and 7 at ff; the worst, 2.187 ns, is on an SRAM read-data net that took antenna diodes in the ECO stage's first round, whose incremental global route then gave it 2,741 um of wire for 520 um between its pins. Run r59, the same make of commit `3789d33` (`3d5f78f`'s flow) from a clean clone on a replaced machine, gave the base's SIGNOFF PASS again (28 passed, setup +0.417 ns, hold +0.045 ns, own checks as r54's); its reduced outline was SIGNOFF FAIL, 27 passed: besides the open electrical item (65, 18 and 10 slew pins), one antenna violation (net12350 on met2, ratio 609 against 400) was left by an ECO round that the stage's 3,600 s session limit stopped in its antenna pass, which the stage then took. Since commit `122d6ba` an ECO round closes only when its session ends on its own and OpenROAD's antenna check of its database finds no net that the check of its input passed; otherwise the round's input stands. On r59's databases that rule refuses the database that failed sign-off. Run r60, `make signoff` of commit `122d6ba` (the head's flow) from a clean clone, signed the base off again with figures equal to r59's (SIGNOFF PASS, 28 passed, setup +0.417 ns, hold +0.045 ns); its reduced outline was in its ECO stage when it was recorded (the first round, stopped by the limit, was not taken), so the head's flow has no reduced sign-off yet, and r54's and r59's reduced results above are those of the flow before `122d6ba`. r59's record also gives the causes of the reduced outline's slew pins, read on its databases (four clock nets carry about half of them; an incremental global route started on a routed database does not hold clock nets to met3 and met4). Changes to the ECO stage that were tried on r54's routed databases and not taken are kept as diffs beside their run records (r55, r57, r58); each applies with `git apply` to `3d5f78f` (r55's also to the head), and none is in the build or CI. Every open item is in `signoff/pending` with its figure, cause and attempts, and `runs/README.rst` has the run table and a record of each run.

## Targets

The base column's sign-off figures are run r60's, `make signoff` of commit `122d6ba` (the head's flow, RTL and constraints) from a clean clone with `SIGNOFF_ARGS=--record`; they equal run r59's in every figure, and r54's except setup and hold slack. The base's own-check figures (clock tree, region density, utilization, pins) are r54's, which r59 repeated; r60's own checks were not recorded. The reduced column is run r54's, `make signoff` of commit `3d5f78f`, unless a cell names another run: the head's flow differs from `3d5f78f`'s only in the rule by which an ECO round closes (commit `122d6ba`), and r60's reduced outline has not reached sign-off.

| Target | Specification | Base | Reduced |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup +0.417 ns at ss, met at every corner and mode | setup +0.105 ns at ss, met at every corner and mode |
| Hold and removal | 50 ps uncertainty, at ss and ff | hold +0.045 ns, removal met, both modes | hold +0.055 ns, removal met, both modes |
| Downlink clock | 40.08 MHz, asynchronous | met | met |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 (testbench `test=workload`) | the same netlist |
| Latency | at most 13 core cycles with no contention | 12 (11 on ports 0 to 9, 12 on ports 10 to 15); 14 with a busy pair partner (testbench `test=latency`) | the same netlist |
| Outline | about 1.6:1; base die within 3,640,200 um2, reduced within 3,452,100 um2 | die 2,380.04 x 1,525.92 um, 3,631,751 um2, core aspect 1.569 | die 2,380.04 x 1,447.04 um, 3,444,013 um2 |
| Global route | no overflow beyond the macro-edge residue | 243, on macro edges | 392, on macro edges |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean |
| Antennas | none | none | none in r54; run r59 (the same flow): 1 net, `net12350`, left by an ECO round that the session limit stopped in its antenna pass, which the head's flow no longer takes |
| Slew and capacitance | 0.75 ns, Liberty limits, every corner | none over at ss, tt or ff | 58 slew pins at ss, 16 at tt, 7 at ff (worst `place14609/A`, 2.187 ns, on an SRAM read-data net that the ECO stage routed again at 2.7 mm for 520 um); capacitance met |
| Clock tree | skew 0.5 ns at ss and 0.2 ns at ff, mean insertion 4.2 and 1.6 ns, clock slew 150 ps at tt | sign-off's clocks check passes; own check: skew 0.732 and 0.275 ns (missed), mean insertion 4.074 and 1.522 ns, clock-pin slew 0.718 ns at ss (met) | sign-off's clocks check passes; own check: skew 0.938 and 0.335 ns (missed), clock-pin slew 1.072 ns on 32 pins at ss (missed) |
| Region density | 65% placed, 70% built | placed at 64.5, 61.9 and 64.1% (west, east, hub); west built at 72.7% and hub 70.4% (missed) | west built at 72.8% and hub 71.2% (missed) |
| Utilization | base 40%, reduced 47%, each within 2 points | 42.3% (missed by 0.3 point) | 49.5% (missed) |
| West and east pins | same in both outlines, southern 70% | 544 west and 34 east pins below 1,012.9 um | at the base's coordinates and layers: the pin comparison passes (r54's own checks, against r54's routed base) |
| Frozen netlist | reduced outline equivalent to the base's netlist | | frozen check and equivalence pass (8,645 flops on 16 chains in the base's order) |
| Cells | about 38,000 placed | 32,056 in synthesis; 42,027 on the final layout with antenna diodes, without taps and fill, 519,097 um2 | 41,863, 521,828 um2 |
| Static IR drop and power | 3% per rail at ss | 0.34% (5.46 mV) at 110.3 mW | 0.34% (5.51 mV) at 110.8 mW |
| Scan and four-state checks | every chain shifts, no X after reset | 16 chains pass, four-state simulation passes | 16 chains pass, four-state simulation passes |
| Sign-off | SIGNOFF PASS in both outlines | **SIGNOFF PASS, 28 passed** (run r60's `signoff run --record` in the make, the head's flow; r54 and r59 the same) | SIGNOFF OPEN, 28 passed; open: electrical (run r54's `signoff run --record` in the make); run r59, the same flow: SIGNOFF FAIL, 27 passed; failed: antenna; open: electrical (65, 18 and 10 slew pins) |

## Status

Closed: the specification and interface, the design review table with its third review of the merge links, the protocol models (with the link in the pipeline model), the reference model and testbench (12 runs, 98.5% of lines and 98.1% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4 with the merge links, constraints for both modes, a floorplan that routes, clock trees built and balanced in both outlines, setup and hold in both outlines, sign-off's clocks check in both outlines (r41 to r54), no capacitance pin in either outline (r46, r52, r54, r59), no antenna net in either outline in r46, r52 and r54 (run r59's reduced outline left one, below), no slew pin in the base at any corner and the base's SIGNOFF PASS (r52, r54 in one `make signoff` of commit `3d5f78f` from a clean clone, r59, and r60 in one `make signoff` of the head's flow, commit `122d6ba`), detailed routing, DRC, LVS and GDS of both outlines, the frozen netlist with the base's scan chains and the reduced outline's equivalence to it, the pin match of the two outlines (on r41's, r45's, r52's and r54's base and r44's, r46's, r52's and r54's reduced outline), the hand-off views of both outlines, the committed pin files, the locked limits with the base die area goal, release 1.0, and release 1.1 with its notes.

RTL freeze: the RTL is frozen at commit `ac055d8`, the last commit that changed `rtl/` or `design.json`, and the base implements its synthesis (32,056 cells). The first freeze was commit `0f8fd38` (31,491 cells); the merge links were added after it, with the reason, the review and the new latency figure in the Fieldfare-HPF Specification, sections Latency, Merge link and RTL freeze, and the Design Review, rows R3-1 to R3-5. The testbench changed after `ac055d8` by checks only. The reduced outline implements the frozen netlist, the base's synthesis with the base's scan chains (section Frozen netlist).

Open, with figures, causes and the attempts made in `signoff/pending`:

- Slew in the reduced outline (r54: 58 pins at ss, 16 at tt, 7 at ff; r59: 65, 18 and 10): the worst on nets that an ECO round routed again after adding antenna diodes or resizing their driver, which its incremental global route gave new, longer guides (`bank_read_data[136]`: 575 um routed, then 2,741 um, 2.187 ns); then clock nets that take no twin (`clknet_6_41` behind a balance cell, the macro tree's `clknet_1_0_0_core_clk`). The best reduced sign-off so far, 32, 12 and 0 pins, came with a change that failed the base's sign-off (trial r57); its successor (trial r58) was cut off before sign-off with 2 slew pins in the base on the flow's extraction. Next: find those two pins, and room in the hub around level-2 node 3's link, whose congestion detours nets already in the router's database. Read on run r59's databases: four clock nets carry about half the pins (the macro tree's level-1 buffer about 1,000 um from its loads, two register-tree nets of 2.4 to 2.9 mm, and a net that the route stage's antenna repair put on 1.7 mm of met1), and an incremental global route started on a routed database, as in the route stage's antenna repair and every ECO round, does not hold clock nets to met3 and met4; so the clock tree stage and the rounds' handling of clock nets are next as well.
- The reduced outline under the head's flow (commit `122d6ba`) has no sign-off: run r60's reduced make was in its ECO stage when recorded and must be run again from that stage. Its rounds' sessions reach the 3,600 s limit, and where the limit stops them depends on the machine's load, so whether a reduced round closes, and so the reduced outline's result, can still differ from run to run; a round that does not close now leaves its input in place (r60's first round was so refused). OpenROAD's antenna check, on which the rule judges a round, is not sign-off's (it counts 4 nets on r59's reduced router's database, where sign-off passed r54's). The base's rounds close within the limit, but its timing round differed between r54 and r59/r60 by one antenna pass (5 ps of setup at the end), for a reason not read.
- The own clock-tree check: skew 0.732 and 0.275 ns in the base, 0.938 and 0.335 ns in the reduced outline (r54), against 0.5 and 0.2 ns; clock-pin slew met in the base (0.718 ns at ss), 1.072 ns on 32 pins in the reduced outline. r46 had 1.110 and 0.411 ns in the base.
- Region densities and utilization: the west strip built at 72.7% (base) and 72.8% (reduced) and the hub at 70.4% and 71.2%, against 70%; utilization 42.3% (target 40%) and 49.5% (target 47%) (r54).
- The integration notes carry figures of runs r52 and r33, each marked, and have not been measured again on run r54; the hand-off views, run r54's, are listed in the Fieldfare-HPF Hand-off Manifest.
- The ECO sessions read setup lower than make's summary and sign-off (r54's reduced timing round: -1.006 against +0.105 ns) because they leave `test_mode` free so that the flow repairs the shift mode too; the difference is the recovery path from the `test_mode` input through the reset bypass to the asynchronous resets, which sign-off never times, since each of its modes holds `test_mode` constant (read in run r56).
- The ECO rounds' incremental global routes write their congestion reports under an unreadable name in the working folder, not under the name given (run r54); the flow does not read them.
- Sign-off's `rtl` check passes with one of its 26,508 compare points (`u_page_packer.ser_data[9]`) resting on 20,000 random cycles rather than a proof.

The design is one flat level, so there is no hierarchy to time flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, self-checking testbench, SRAM simulation model |
| `model/murphi/` | protocol models of the frame order through the merge tree |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, grid, clock, routing and ECO hooks |
| `scripts/` | run-time views of the SRAM, hand-off views, the project's own checks and report scripts |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, verification plan, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout and the sky130A PDK with its SRAM macros. `make model` also needs Debian's `rumur`.

## Use

The test command that CI runs:

<!-- ci-command -->
    make ci
<!-- /ci-command -->

`make bench` runs the testbench under `signoff`, `make mutants` adds coverage and mutants, `make model` the protocol models, `make place VARIANT=base` (or `reduced`) the flow to placement, `make cts`, `make grt` and `make route` the later stages, `make eco` the ECO stage on the routed database, `make finish` the GDS from the ECO stage's database, `make handoff` the hand-off views in `build/handoff-VARIANT` with their checksums, `make pins` the committed pin files, `make early` the early sign-off on the placed database, and `make check-floorplan` the floorplan check. `make signoff` rebuilds both outlines from a clean checkout, the base first and then the reduced outline from the frozen netlist, and runs `signoff run` on each (with `SIGNOFF_ARGS=--record` it also writes the run's figures into `runs/signoff.csv`), followed by the project's own checks (`scripts/own_checks`: scan shift, four-state simulation, floorplan and utilization, clock tree at both corners, and for the reduced outline the pin comparison). `scripts/reports/paths.tcl DATABASE SPEF` prints the routed slack of the serializer, throttle, SRAM read-data and read-address paths and the hold cells' setup slack; `scripts/reports/slew_nets.tcl DATABASE SPEF` lists the nets that have a pin over the slew limit at ss, with their routed length on each layer. Build results go to `build/`, which may be a link to a cache folder.
