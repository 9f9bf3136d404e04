# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r24: grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red, clock and repair buffers brown](runs/r24-base-routed.png)

The block is not signed off, and release 1.0 has not been made. Run r24 is `make signoff` in a clean clone of commit `eab5112`, carried on in the same clone at commits `20ddd30` to `062fa6c` after global routing crashed and the ECO round stopped (the record says which stages ran at which commit). Its base sign-off (`signoff run -D variant=base`) gives SIGNOFF FAIL with 25 checks passing, DRC, LVS, routing, equivalence, crossings, clocks and power among them. Open: setup misses by 1.00 ns at ss on 49 endpoints of the merge tree's longest loop, 175 pins break the slew limit and 5 the capacitance limit at ss, and 5 nets the antenna rule; hold and removal are met at every corner. The one failed check is `record`: `runs/signoff.csv` still holds run r20's figures, and r24's setup and hold differ from them by more than its window. Its reduced outline, built from the frozen netlist with the base's scan chains and pins, had not finished detailed routing when this was written (6 violations left). `make signoff` last completed end to end, both outlines, on commit `0dd8389` (run r18). `runs/README.rst` has the run table and a record of each run.

## Targets

Base figures are from run r24 unless the row says otherwise; reduced figures from run r18 and run r24's reduced outline as far as it got.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup -1.00 ns at ss (49 endpoints, level-1 node 5's round trip to level-2 node 2) | r24, `signoff` slack |
| Hold and removal | 50 ps uncertainty, at ss and ff | met in both modes at every corner (r23: removal -0.73 ns) | r24 |
| Downlink clock | 40.08 MHz, asynchronous | no dl_clk path among the misses | r24 |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 | r24, bench `test=workload` |
| Latency | at most 13 core cycles | 13 (11 without contention) | r24, bench `test=latency` |
| Outline | about 1.6:1; base die within 3,640,200 um2 | core 2,359.80 x 1,504.16 um (1.569), die 3,631,751 um2; reduced 1,425.28 um high | `flow/outline.tcl`, r24 goals |
| Global route | no overflow | 230 in the base, all on macro edges, allowed; reduced 408 | r24 |
| Detailed route, reduced | clean | 6 violations left when this was written | r24 |
| Antennas | none | 5 nets (r23: 77) | r24 |
| Slew and capacitance | 0.75 ns, Liberty limits | 175 pins over slew and 5 over capacitance at ss, worst on level-1 node 5 | r24 |
| Clock tree | skew 0.5 ns at ss and 0.2 ns at ff, mean insertion 4.2 and 1.6 ns, clock slew 150 ps at tt | clock slew met at every corner in sign-off; own check: skew 1.443 ns at ss and 0.545 ns at ff, latest at level-1 node 5 after the ECO round, mean insertion 4.003 ns at ss (met) and 1.500 ns at ff (met); r23 before any ECO round: skew 0.726 and 0.299 ns (r20: 1.372 ns) | r24, r23, `clock_tree.tcl` |
| Region density | 65% placed, 70% built | base within budget in r24 (floorplan check passes; r23: west built at 70.2%); reduced placed at 63.1, 61.6 and 63.0% | r24, r23 |
| West and east pins | same in both outlines, southern 70% | below 1,012.9 um in both; 544 west and 34 east pins at the base's coordinates and layer | r18, `pins_match.tcl` |
| Cells | about 38,000 placed | 40,222 placed (503,248 um2) | r24 |
| Detailed route, DRC, LVS | clean | base: 0 router violations, DRC clean, LVS clean | r24 |
| Static IR drop and power | 3% per rail at ss | 0.34% (5.4 mV) at 108.7 mW | r24 |
| Sign-off | SIGNOFF PASS in both outlines | base: SIGNOFF FAIL, 25 passed (slack, electrical, antenna open; record failed); reduced: not run to sign-off in r24, SIGNOFF FAIL in r18 | r24, r18 |

## Status

Closed: the specification and interface, the design review table, the protocol models, the reference model and testbench (12 runs, 98.4% of lines and 98.0% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4, constraints for both modes, a floorplan that routes, the clock trees with their balance of branches (skew at ss 1.37 to 0.73 ns, r20 to r23; clock slew met, r24), hold and removal (r24), detailed routing and GDS of the base, the hand-off views of both outlines (tried on r20 and r18), the frozen netlist with the base's scan chains (its `frozen` check passed on a trial placement of the reduced outline), the committed pin files, and the locked limits with the base die area goal.

RTL freeze: the RTL and testbench are frozen at commit `0f8fd38`, the last commit that changed `rtl/` or `design.json`. The base implements its synthesis (31,491 cells); the reduced outline implements the frozen netlist, that synthesis with the base's scan chains (Fieldfare-HPF Specification, section Frozen netlist). No run has called for an RTL change: the setup miss is the merge tree's round trip between the east strip and the hub, which the design review and the specification leave to placement and routing, and the registered link that would cut it was not taken.

Open, with figures and causes in `signoff/pending`: setup at ss on level-1 node 5's round trip (-1.00 ns), slew and capacitance (175 and 5 pins), 5 antenna nets, the clock tree's skew against the specification's 0.5 and 0.2 ns targets (own check: 1.443 and 0.545 ns in r24, the latest sinks on level-1 node 5 once the ECO round had rerouted them), the reduced outline's detailed route and sign-off, and `make signoff` of one commit end to end (run r24 ran it across commits, and its reduced half had not finished). The project's own checks on r24's base, run one by one: floorplan passes, clock tree misses on skew at both corners and on clock-pin slew at ss (0.962 ns on 10 pins against the SDC's 0.75 ns); scan shift and four-state simulation were not run on r24 (they passed on r23). Release 1.0 waits for a whole `make signoff` of the release commit. The design is one flat level, so there is no hierarchy to time flat.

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

`make bench` runs the testbench under `signoff`, `make mutants` adds coverage and mutants, `make model` the protocol models, `make place VARIANT=base` (or `reduced`) the flow to placement, `make cts`, `make grt` and `make route` the later stages, `make eco` the ECO stage on the routed database, `make finish` the GDS from the ECO stage's database, `make handoff` the hand-off views in `build/handoff-VARIANT` with their checksums, `make pins` the committed pin files, `make early` the early sign-off on the placed database, and `make check-floorplan` the floorplan check. `make signoff` rebuilds both outlines from a clean checkout, the base first and then the reduced outline from the frozen netlist, and runs `signoff run` on each, followed by the project's own checks (`scripts/own_checks`: scan shift, four-state simulation, floorplan and utilization, clock tree at both corners, and for the reduced outline the pin comparison). `scripts/reports/paths.tcl DATABASE SPEF` prints the routed slack of the serializer, throttle, SRAM read-data and read-address paths and the hold cells' setup slack. The design is one flat level, so there is no hierarchy to time flat. Build results go to `build/`, which may be a link to a cache folder.
