# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r35 (commit `ac055d8`, the first layout with the merge links): grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red, clock and repair buffers brown](runs/r35-base-routed.png)

Release 1.0 is commit `3c3a3d9`, on run r33, with its notes in `doc/release.rst` (one sentence of them, on the cause of the reduced outline's late clock leaf, was corrected after the release). Since then the RTL has changed once: two credit-based links in the merge tree (`hpf_merge_link`, Fieldfare-HPF Specification, section Merge link) cut the pop loop of level-1 node 5 that missed setup by 1.0 ns in every layout from r20 to r33, at the cost of one core edge on ports 10 to 15 (12 edges with no contention, against the bound of 13). The RTL freeze moved to commit `ac055d8`. Run r35 is `make signoff` of that commit in a clean clone: its base met setup and hold at sign-off for the first time (+0.016 ns at ss, +0.041 ns at ff), and passed DRC, LVS, routing, equivalence, gate simulation, power and IR drop, but is not signed off. It failed clock slew at tt on 76 pins under port 10's head-buffer gates, and is open on slew at ss (256 pins) and tt (31), 3 antenna nets, and two of the project's own checks (clock skew and region densities). The reduced outline of r35 was stopped after its global route. The flow since then gives a clock buffer whose loads lie on either side of a macro a twin buffer (runs r36, r37), and run r37 builds both outlines with it. Neither outline of the current design is signed off, and no hand-off views of it have been made yet: the views listed in the Fieldfare-HPF Hand-off Manifest are release 1.0's. Every open item is in `signoff/pending` with its figure, cause and attempts, and `runs/README.rst` has the run table and a record of each run.

## Targets

The base column is from run r35 (commit `ac055d8`) and the reduced column from run r33 (release 1.0, before the merge links), unless a cell names another run.

| Target | Specification | Base (r35) | Reduced (r33, release 1.0) |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup +0.016 ns at ss, met at every corner and mode | setup +0.007 ns at ss |
| Hold and removal | 50 ps uncertainty, at ss and ff | hold +0.041 ns, removal met, both modes | hold +0.017 ns at ff in shift, removal met |
| Downlink clock | 40.08 MHz, asynchronous | met | met |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 (testbench `test=workload`) | the same netlist |
| Latency | at most 13 core cycles with no contention | 12 (11 on ports 0 to 9, 12 on ports 10 to 15); 14 with a busy pair partner (testbench `test=latency`) | the same netlist (r33: 11, and 13 with a busy partner, without the links) |
| Outline | about 1.6:1; base die within 3,640,200 um2, reduced within 3,452,100 um2 | die 2,380.04 x 1,525.92 um, 3,631,751 um2, core aspect 1.569 | die 2,380.04 x 1,447.04 um, 3,444,013 um2 |
| Global route | no overflow beyond the macro-edge residue | 254, on macro edges | 361, part of it at bank 3's west corners (r35 with the links: 213) |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean |
| Antennas | none | 3 nets (bank 5's write data on met4) | 16 nets |
| Slew and capacitance | 0.75 ns, Liberty limits, every corner | 256 slew pins at ss, 31 at tt; capacitance met | 284 and 1 pins at ss, 93 slew pins at tt, 40 at ff |
| Clock tree | skew 0.5 ns at ss and 0.2 ns at ff, mean insertion 4.2 and 1.6 ns, clock slew 150 ps at tt | sign-off's clocks check fails clock slew at tt (402 ps on 76 pins); own check: skew 1.027 and 0.387 ns (missed), mean insertion 4.002 and 1.495 ns (met), clock-pin slew 1.067 ns on 27 pins at ss (missed) | sign-off's clocks check misses two items (clock slew 265 ps at tt on 2 pins, shift-mode port skew 1.231 ns against 1.2 ns); own check: skew 1.680 and 0.576 ns, clock-pin slew 1.790 ns on 32 pins at ss (missed) |
| Region density | 65% placed, 70% built | placed at 64.1, 61.9 and 63.7% (west, east, hub); built west 72.0% and hub 70.3% (missed) | west built at 70.3% (missed) |
| West and east pins | same in both outlines, southern 70% | 544 west and 34 east pins below 1,012.9 um | pins_match passes on the routed databases |
| Frozen netlist | reduced outline equivalent to the base's netlist | | frozen check and equivalence pass on release 1.0's netlist |
| Cells | about 38,000 placed | 32,056 in synthesis; 41,458 on the final layout without taps and fill, 515,118 um2 | 40,270 placed, 503,789 um2 |
| Static IR drop and power | 3% per rail at ss | 0.34% (5.43 mV) at 109.8 mW | 0.34% (5.48 mV) at 108.9 mW |
| Scan and four-state checks | every chain shifts, no X after reset | 16 chains pass, four-state simulation passes | 16 chains pass, four-state simulation passes |
| Sign-off | SIGNOFF PASS in both outlines | SIGNOFF FAIL, 24 passed (slack failed only on a stale open-items row, clocks failed; antenna and electrical open) | SIGNOFF OPEN, 27 passed (release 1.0) |

## Status

Closed: the specification and interface, the design review table with its third review of the merge links, the protocol models (with the link in the pipeline model), the reference model and testbench (12 runs, 98.5% of lines and 98.1% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4 with the merge links, constraints for both modes, a floorplan that routes, clock trees built and balanced in both outlines, setup and hold in the base (run r35) and in release 1.0's reduced outline, detailed routing, DRC, LVS and GDS, the frozen netlist with the base's scan chains, the committed pin files, the locked limits with the base die area goal, and release 1.0 with its notes.

RTL freeze: the RTL is frozen at commit `ac055d8`, the last commit that changed `rtl/` or `design.json`, and the base implements its synthesis (32,056 cells). The first freeze was commit `0f8fd38` (31,491 cells); the merge links were added after it, with the reason, the review and the new latency figure in the Fieldfare-HPF Specification, sections Latency, Merge link and RTL freeze, and the Design Review, rows R3-1 to R3-5. The testbench changed after `ac055d8` by checks only. The reduced outline implements the frozen netlist, the base's synthesis with the base's scan chains (section Frozen netlist).

Open, with figures, causes and the attempts made in `signoff/pending`:

- The reduced outline with the merge links: not yet built to sign-off (run r37).
- Clock slew at tt in the base (r35: 402 ps on 76 pins under port 10's head-buffer gates, whose registers stand on both sides of bank 5). The tree stage now gives such a buffer a twin for the far group (runs r36, r37).
- Slew at ss and tt (base r35: 256 and 31 pins), on 80 nets that run 620 to 1,560 um from a strong buffer, which global-route parasitics read inside the limit. A 600 um wire-length bound in the route stage cost 1.5 ns of setup at global route (r36), so it is not in the flow.
- Antennas: 3 nets in the base (r35), bank 5's write data on met4 with 11 to 33 diodes each.
- The own clock-tree check: base skew 1.027 and 0.387 ns, clock-pin slew 1.067 ns on 27 pins at ss (r35).
- Region densities: the base's west strip built at 72.0% and hub at 70.3% against 70% (r35), from the links' receive halves and the cells the tree, the route stage and the ECO round add.
- `make signoff` of one commit whole: the last is r35 (commit `ac055d8`), whose reduced outline was stopped after global route; r37 restarts from r35's and r36's databases.
- Hand-off views and integration figures of the current design: the manifest and the integration notes still give release 1.0's (run r33).
- The ECO round's retry after a pin without an access point runs as a new round in a new session (after release 1.0); no run since has met such a pin, so it has not been exercised in a whole `make signoff`.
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
| `scripts/` | run-time views of the SRAM, hand-off views and the project's own checks |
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

`make bench` runs the testbench under `signoff`, `make mutants` adds coverage and mutants, `make model` the protocol models, `make place VARIANT=base` (or `reduced`) the flow to placement, `make cts`, `make grt` and `make route` the later stages, `make eco` the ECO stage on the routed database, `make finish` the GDS from the ECO stage's database, `make handoff` the hand-off views in `build/handoff-VARIANT` with their checksums, `make pins` the committed pin files, `make early` the early sign-off on the placed database, and `make check-floorplan` the floorplan check. `make signoff` rebuilds both outlines from a clean checkout, the base first and then the reduced outline from the frozen netlist, and runs `signoff run` on each (with `SIGNOFF_ARGS=--record` it also writes the run's figures into `runs/signoff.csv`), followed by the project's own checks (`scripts/own_checks`: scan shift, four-state simulation, floorplan and utilization, clock tree at both corners, and for the reduced outline the pin comparison). `scripts/reports/paths.tcl DATABASE SPEF` prints the routed slack of the serializer, throttle, SRAM read-data and read-address paths and the hold cells' setup slack. Build results go to `build/`, which may be a link to a cache folder.
