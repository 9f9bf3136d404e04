# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r20: grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red, clock and repair buffers brown](runs/r20-base-routed.png)

The block is not signed off. `make signoff` has run end to end from a clean checkout (run r18, commit `0dd8389`): synthesis, scan, floorplan, grid, placement, trees, routing, GDS, hand-off views, `signoff run` and the project's own checks, SIGNOFF FAIL with 24 checks passing. The flow has since gained clock buffers at the centre of their loads, port buffers at their pins, antenna repair, removal delay cells and an ECO stage on the routed database; with it the base (run r20, commit `42243c1`, the same ORFS targets and ECO sessions run stage by stage) passes 24 checks, among them function, equivalence, crossings, placement, grid, routing, DRC, LVS, power, static drop and the constraints, and misses setup by 1.43 ns at ss on 22 endpoints, slew on 532 pins, clock slew at tt on one pin and antennas on 68 nets. The reduced outline was routed and signed off once, by run r18's `make signoff` on commit `0dd8389`: SIGNOFF FAIL with 22 checks passing, failing on the frozen netlist (its scan chains are stitched by location and so differ from the base's), on 6 router shorts at bank 3's macro, and open on timing, slew, clock slew and antennas (`runs/r18-reduced.rst`). The figures come from the runs named in the table; `runs/README.rst` has the run table and a record of each run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup -1.43 ns at ss (22 endpoints), +2.71 ns at tt | r20, `signoff` slack |
| Hold | 50 ps uncertainty, at ss and ff | met: +0.067 ns at ff, +0.36 ns at ss; removal met in both modes | r20 |
| Downlink clock | 40.08 MHz, asynchronous | no dl_clk path among the misses | r20 |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 | r20, bench `test=workload` |
| Latency | at most 13 core cycles | 13 (11 without contention) | r20, bench `test=latency` |
| Cells | about 38,000 placed | 40,839 placed with 2,100 antenna diodes (508,620 um2) | r20 |
| Utilization | 40% base, 47% reduced | 41.5% of the base core less the macros, with the tree (527,918 um2) | r20, floorplan check |
| Outline | about 1.6:1 | core 2,359.80 x 1,504.16 um (1.569), reduced 1,425.28 um high | `flow/outline.tcl`, r10 |
| Global route | no overflow | 265 in the base, all on macro edges, allowed | r20 |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC clean, LVS clean (base) | r20 |
| Antennas | none | 68 nets (401 before the repair) | r20, r18 |
| Slew and capacitance | 0.75 ns, Liberty limits | 532 pins over slew, worst at antenna diodes (3.6 ns), 17 over capacitance at ss | r20 |
| Clock tree | sharp edges, registers at ports near the mean | clock slew 473 ps at tt (limit 150) on 1 of 8,439 pins; port skew 0.56 ns, met; own check at ss and ff met | r20, `clock_tree.tcl` |
| West and east pins | same in both outlines, southern 70% | below 1,012.9 um in both; 544 west and 34 east pins at the base's coordinates and layer on the routed databases | r18, `pins_match.tcl` |
| Static IR drop | 3% per rail at ss | 0.34% (5.4 mV) at 108.9 mW | r20 |
| Sign-off | SIGNOFF PASS in both outlines | base: not signed off, 24 checks pass; reduced: SIGNOFF FAIL, 22 checks pass | r20, r18 |

## Status

Closed: the specification and interface, the design review table, the protocol models, the reference model and testbench (12 runs, 98.4% of lines and 98.0% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4, constraints for both modes, a floorplan that routes (the hub in the west column, runs r09 to r11), the clock trees, detailed routing and GDS of the base with clean DRC and LVS, the ECO stage (run r19f, r20), the hand-off views, and `make signoff` end to end from a clean checkout on the base (run r18).

RTL freeze: the RTL and testbench are frozen at commit `0f8fd38`, the last commit that changed `rtl/` or `design.json`. The base netlist that the reduced outline implements is the synthesis of that RTL (31,491 cells). No run since has called for an RTL change: the timing misses trace to placement, the clock tree and routed wires (see the run records). After freeze, an RTL change needs a reason from a report, a review or a failing test.

Open, with figures and causes in `signoff/pending`: setup at ss (the round trip between level-1 node 5 in the east strip and level-2 node 2 in the hub, ending in a hold delay cell), slew and capacitance, clock slew at the typical corner on one pin, antennas, the reduced outline (frozen netlist, shorts at bank 3, timing), an ECO round that does not close (run r21: the ECO stage then keeps the router's database), and `make signoff` end to end on the flow's latest commits (r20 ran the same targets stage by stage). The design is one flat level, so there is no hierarchy to time flat.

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

`make bench` runs the testbench under `signoff`, `make mutants` adds coverage and mutants, `make model` the protocol models, `make place VARIANT=base` (or `reduced`) the flow to placement, `make cts`, `make grt` and `make route` the later stages, `make eco` the ECO stage on the routed database, `make finish` the GDS from the ECO stage's database, `make handoff` the hand-off views in `build/handoff-VARIANT`, `make early` the early sign-off on the placed database, and `make check-floorplan` the floorplan check. `make signoff` rebuilds both outlines from a clean checkout and runs `signoff run` on each, followed by the project's own checks (`scripts/own_checks`: scan shift, four-state simulation, floorplan and utilization, clock tree at both corners, and for the reduced outline the pin comparison). The design is one flat level, so there is no hierarchy to time flat. Build results go to `build/`, which may be a link to a cache folder.
