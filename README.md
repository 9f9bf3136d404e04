# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r37 (the final flow): grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red, clock and repair buffers brown](runs/r37-base-routed.png)

Release 1.0 is commit `3c3a3d9`, on run r33, with its notes in `doc/release.rst` (one sentence of them, on the cause of the reduced outline's late clock leaf, was corrected after the release). Since then the RTL has changed once: two credit-based links in the merge tree (`hpf_merge_link`, Fieldfare-HPF Specification, section Merge link) cut the pop loop of level-1 node 5 that missed setup by 1.0 ns in every layout from r20 to r33, at the cost of one core edge on ports 10 to 15 (12 edges with no contention, against the bound of 13). The RTL freeze moved to commit `ac055d8`, and run r35 is `make signoff` of that commit in a clean clone. The tree stage now gives a clock buffer whose loads lie on either side of a macro a twin for the far group (runs r36, r37). Run r37 built both outlines on that flow, restarted in r35's clones from the tree stage (base) and from global route on r36's tree (reduced). Both outlines of r37 meet setup and hold at every corner and pass sign-off's clocks, frozen-netlist, equivalence, DRC, LVS, routing, power and IR checks. Neither is signed off: `signoff run` on r37's databases at commit `240bb16`, whose open items and recorded figures are those of this README's commit, gives SIGNOFF OPEN for both (27 and 28 checks passing), on slew (base 301 pins at ss, reduced 152) and antennas (4 and 15 nets). The project's own checks still miss the clock-tree skew and pin-slew targets and the west strip's built density in both outlines. The hand-off views in the Fieldfare-HPF Hand-off Manifest are r37's. Every open item is in `signoff/pending` with its figure, cause and attempts, and `runs/README.rst` has the run table and a record of each run.

## Targets

Both columns are from run r37 unless a cell names another run.

| Target | Specification | Base | Reduced |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup +0.108 ns at ss, met at every corner and mode | setup +0.022 ns at ss, met at every corner and mode |
| Hold and removal | 50 ps uncertainty, at ss and ff | hold +0.048 ns, removal met, both modes | hold +0.029 ns, removal met, both modes |
| Downlink clock | 40.08 MHz, asynchronous | met | met |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 (testbench `test=workload`) | the same netlist |
| Latency | at most 13 core cycles with no contention | 12 (11 on ports 0 to 9, 12 on ports 10 to 15); 14 with a busy pair partner (testbench `test=latency`) | the same netlist |
| Outline | about 1.6:1; base die within 3,640,200 um2, reduced within 3,452,100 um2 | die 2,380.04 x 1,525.92 um, 3,631,751 um2, core aspect 1.569 | die 2,380.04 x 1,447.04 um, 3,444,013 um2 |
| Global route | no overflow beyond the macro-edge residue | 288, on macro edges | 224 |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean |
| Antennas | none | 4 nets (bank 5's write data and bank 1's read address on met4, a scan net on met2) | 15 nets, most just over the limit on met3 |
| Slew and capacitance | 0.75 ns, Liberty limits, every corner | 301 slew pins at ss, 24 at tt; capacitance met | 152 slew pins at ss, 13 at tt; capacitance met |
| Clock tree | skew 0.5 ns at ss and 0.2 ns at ff, mean insertion 4.2 and 1.6 ns, clock slew 150 ps at tt | sign-off's clocks check passes; own check: skew 0.733 and 0.281 ns (missed), mean insertion 4.007 and 1.501 ns, clock-pin slew 0.772 ns on 9 pins at ss (missed) | sign-off's clocks check passes; own check: skew 0.601 and 0.224 ns (missed), mean insertion met, clock-pin slew 0.786 ns on 3 pins at ss (missed) |
| Region density | 65% placed, 70% built | placed at 64.1, 61.9 and 63.7% (west, east, hub); west built at 72.1% (missed), hub 69.7% | west built at 72.1% and hub 70.1% (missed) |
| West and east pins | same in both outlines, southern 70% | 544 west and 34 east pins below 1,012.9 um | at the base's coordinates and layers on r37's routed databases (pin comparison run on both) |
| Frozen netlist | reduced outline equivalent to the base's netlist | | frozen check and equivalence pass (8,645 flops on 16 chains in the base's order) |
| Cells | about 38,000 placed | 32,056 in synthesis; 41,030 on the final layout without taps and fill, 512,657 um2 | 40,963, 512,246 um2 |
| Static IR drop and power | 3% per rail at ss | 0.34% (5.42 mV) at 109.8 mW | 0.34% (5.43 mV) at 109.4 mW |
| Scan and four-state checks | every chain shifts, no X after reset | 16 chains pass, four-state simulation passes | 16 chains pass, four-state simulation passes |
| Sign-off | SIGNOFF PASS in both outlines | SIGNOFF OPEN, 27 passed, open: antenna, electrical (`signoff run` on r37's database at commit `240bb16`) | SIGNOFF OPEN, 28 passed, open: antenna, electrical (likewise) |

## Status

Closed: the specification and interface, the design review table with its third review of the merge links, the protocol models (with the link in the pipeline model), the reference model and testbench (12 runs, 98.5% of lines and 98.1% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4 with the merge links, constraints for both modes, a floorplan that routes, clock trees built and balanced in both outlines with sign-off's clock checks passing, setup and hold in both outlines, detailed routing, DRC, LVS and GDS of both outlines, the frozen netlist with the base's scan chains and the reduced outline's equivalence to it, the pin match of the two outlines, the hand-off views of both outlines (run r37), the committed pin files, the locked limits with the base die area goal, and release 1.0 with its notes.

RTL freeze: the RTL is frozen at commit `ac055d8`, the last commit that changed `rtl/` or `design.json`, and the base implements its synthesis (32,056 cells). The first freeze was commit `0f8fd38` (31,491 cells); the merge links were added after it, with the reason, the review and the new latency figure in the Fieldfare-HPF Specification, sections Latency, Merge link and RTL freeze, and the Design Review, rows R3-1 to R3-5. The testbench changed after `ac055d8` by checks only. The reduced outline implements the frozen netlist, the base's synthesis with the base's scan chains (section Frozen netlist).

Open, with figures, causes and the attempts made in `signoff/pending`:

- Slew at ss and tt (r37: base 301 and 24 pins, reduced 152 and 13), on long write-data nets, the serializer outputs and the merge links, which global-route parasitics read inside the limit. A 600 um wire-length bound in the route stage took the reduced outline to 62 pins but cost 0.5 ns of setup there and 1.5 ns at global route in the base (r36), so it is not in the flow.
- Antennas: 4 nets in the base, 15 in the reduced outline (r37).
- The own clock-tree check: skew 0.733 and 0.281 ns in the base, 0.601 and 0.224 ns in the reduced outline, and clock-pin slew at ss on 9 and 3 pins (r37).
- Region densities: the west strip built at 72.1% in both outlines and the reduced hub at 70.1%, against 70% (r37).
- `make signoff` of one commit whole: the last is r35 (commit `ac055d8`), whose reduced outline was stopped after global route. Run r37 restarted from r35's and r36's databases, so no later commit has run the whole make, and in r37's reduced clone the own pin comparison found no routed base (it passes when run on both of r37's databases).
- The figures in the integration notes are still release 1.0's (run r33); the views they describe are now r37's.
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
