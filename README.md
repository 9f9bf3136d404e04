# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r16: grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red](runs/r16-base-routed.png)

The block is not signed off. The base outline runs through the whole flow to GDS on a floorplan that routes, and its latest whole `signoff` run (run r16, SIGNOFF FAIL) passes function, equivalence, crossings, placement, grid, routing, DRC, LVS, power, static drop and the constraints, while setup and hold timing, slew, clock slew at the typical corner and antennas stay open. The reduced outline is placed, clocked and globally routed on the previous floorplan but not yet routed in detail. The figures below come from commit `8cad4b9` and the runs named in the table; `runs/README.rst` has the run table and a record of each run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup -2.43 ns at ss (178 endpoints), +3.25 ns at tt | r16, `signoff` slack |
| Hold | 50 ps uncertainty, at ss and ff | met at ss, -0.10 ns at ff (78 endpoints); removal -0.54 ns in shift on `core_rst_n` | r16 |
| Downlink clock | 40.08 MHz, asynchronous | no dl_clk path among the misses | r16 |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 | r16, bench `test=workload` |
| Latency | at most 13 core cycles | 13 (11 without contention) | r16, bench `test=latency` |
| Cells | about 38,000 placed | 38,067 placed (494,384 um2 without taps) | r16 |
| Utilization | 40% base, 47% reduced | 40.3% of the base core less the macros (513,681 um2 with taps) | r16, floorplan check |
| Outline | about 1.6:1 | core 2,359.80 x 1,504.16 um (1.569), reduced 1,425.28 um high | `flow/outline.tcl`, r10 |
| Global route | no overflow | 304 in the base, 169 of the final report's 185 on macro edges, allowed | r15 |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC clean, LVS clean (base) | r16 |
| Antennas | none | 429 nets, repair off | r16 |
| Slew and capacitance | 0.75 ns, Liberty limits | 641 pins over slew (worst the `ser_data` ports, 6.3 ns), 49 over capacitance at ss | r16 |
| Clock tree | sharp edges, registers at ports near the mean | clock slew 331 ps at tt (limit 150) on 82 pins; 0.917 ns at ss in the clock gates' tree; port skew met | r16, `clock_tree.tcl` |
| West and east pins | same in both outlines, southern 70% | below 1,012.9 um in both; compared on the placed databases | r10, floorplan check |
| Static IR drop | 3% per rail at ss | 0.34% (5.5 mV) at 108.8 mW | r16 |
| Sign-off | SIGNOFF PASS in both outlines | base: SIGNOFF FAIL, 23 checks pass; reduced: not run | r16 |

## Status

Closed: the specification and interface, the design review table, the protocol models, the reference model and testbench (12 runs, 98.4% of lines and 98.0% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4, constraints for both modes, a floorplan that routes (the hub in the west column, runs r09 to r11), the clock trees with the SRAM clock pins on the register tree, detailed routing and GDS of the base with clean DRC and LVS, the hand-off views script, and whole sign-off runs of the base (r13, r16).

RTL freeze: the RTL and testbench are frozen at commit `0f8fd38`, the last commit that changed `rtl/` or `design.json`. The base netlist that the reduced outline implements is the synthesis of that RTL (31,491 cells). No run since has called for an RTL change: the timing misses of r13 and r16 trace to placement, the clock tree and unrepaired routed nets (see their records). After freeze, an RTL change needs a reason from a report, a review or a failing test.

Open, with figures and causes in `signoff/pending`: setup and hold after routing, slew and capacitance (the serializer outputs cross the die from the packer in the hub), clock slew at the typical corner, antennas, removal on `core_rst_n` in shift, the reduced outline's detailed routing and sign-off, the pin comparison on routed databases, and `make signoff` end to end from a clean checkout. The ECO stage (`make eco`) ran once, on the earlier route of r13, and made timing worse (run r14), because its repairs were sized on wires that its new route replaced; it stays out of `make finish` and `make signoff` until it repairs on the wires that stay. The design is one flat level, so there is no hierarchy to time flat.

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

`make bench` runs the testbench under `signoff`, `make mutants` adds coverage and mutants, `make model` the protocol models, `make place VARIANT=base` (or `reduced`) the flow to placement, `make cts`, `make grt` and `make route` the later stages, `make eco` the ECO stage on the routed database (kept out of the default chain, run r14), `make finish` the GDS, `make handoff` the hand-off views in `build/handoff-VARIANT`, `make early` the early sign-off on the placed database, and `make check-floorplan` the floorplan check. `make signoff` rebuilds both outlines from a clean checkout and runs `signoff run` on each, followed by the project's own checks (`scripts/own_checks`: scan shift, four-state simulation, floorplan and utilization, clock tree at both corners, and for the reduced outline the pin comparison). The design is one flat level, so there is no hierarchy to time flat. Build results go to `build/`, which may be a link to a cache folder.
