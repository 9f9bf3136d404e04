# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r39: grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red, clock and repair buffers brown](runs/r39-base-routed.png)

Release 1.0 is commit `3c3a3d9`, on run r33, with its notes in `doc/release.rst` (one sentence of them, on the cause of the reduced outline's late clock leaf, was corrected after the release). Since then the RTL has changed once: two credit-based links in the merge tree (`hpf_merge_link`, Fieldfare-HPF Specification, section Merge link) cut the pop loop of level-1 node 5 that missed setup by 1.0 ns in every layout from r20 to r33, at the cost of one core edge on ports 10 to 15 (12 edges with no contention, against the bound of 13). The RTL freeze moved to commit `ac055d8`.

The flow's estimates before detailed routing now take each corner's wire and cut resistances from the extraction rules that sign-off uses (run r38: the platform's table had half the slow corner's met1 and met2 resistance, and the nets behind run r37's 301 slew misses ran mostly on those layers), and the port buffers are found by cell, so all of them stand at their pins (run r39). The base of run r39 (commit `3dfe565`, restarted at the placement repair in run r38's clone) meets setup at +0.262 ns and hold at +0.051 ns, has no antenna net and 68 slew pins at ss (r37: 301), and fails sign-off's clocks check on one register that the tree left alone on a buffer 864 um away. The reduced outline's latest sign-off is run r38's (commit `96ee068`, before the port-buffer fix): setup +0.077 ns, 7 antenna nets, 102 slew pins at ss, the same register failing the clocks check. The ECO stage now hangs such a register on the leaf net beside it (commit `f1fcbc9`); run r41, both outlines from the tree stage at that commit, had not finished when these figures were written. Neither outline is signed off. Every open item is in `signoff/pending` with its figure, cause and attempts, and `runs/README.rst` has the run table and a record of each run.

## Targets

The base column is run r39's (commit `3dfe565`), the reduced column run r38's (commit `96ee068`), unless a cell names another run.

| Target | Specification | Base | Reduced |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup +0.262 ns at ss, met at every corner and mode | setup +0.077 ns at ss, met at every corner and mode |
| Hold and removal | 50 ps uncertainty, at ss and ff | hold +0.051 ns, removal met, both modes | hold +0.022 ns, removal met, both modes |
| Downlink clock | 40.08 MHz, asynchronous | met | met |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 (testbench `test=workload`) | the same netlist |
| Latency | at most 13 core cycles with no contention | 12 (11 on ports 0 to 9, 12 on ports 10 to 15); 14 with a busy pair partner (testbench `test=latency`) | the same netlist |
| Outline | about 1.6:1; base die within 3,640,200 um2, reduced within 3,452,100 um2 | die 2,380.04 x 1,525.92 um, 3,631,751 um2, core aspect 1.569 | die 2,380.04 x 1,447.04 um, 3,444,013 um2 |
| Global route | no overflow beyond the macro-edge residue | 243, on macro edges | 365 |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean |
| Antennas | none | none | 7 nets (read addresses of banks 1 and 4 on met2 and met3, cluster data at a hold buffer on met3, 4 more) |
| Slew and capacitance | 0.75 ns, Liberty limits, every corner | 68 slew pins at ss, 3 at tt, none at ff; capacitance met | 102 slew pins at ss, 29 at tt, 9 at ff (serializer outputs, fixed in r39's flow); capacitance met |
| Clock tree | skew 0.5 ns at ss and 0.2 ns at ff, mean insertion 4.2 and 1.6 ns, clock slew 150 ps at tt | sign-off's clocks check fails: 186.06 ps at tt on one register pin; own check: skew 1.226 and 0.446 ns (missed), mean insertion 4.026 and 1.507 ns, clock-pin slew 1.018 ns on 28 pins at ss (missed) | sign-off's clocks check fails: 232.62 ps at tt on the same register's pin; own check: skew 0.486 ns at ss (met) and 0.206 ns at ff (missed), mean insertion met, clock-pin slew 0.972 ns on 30 pins at ss (missed) |
| Region density | 65% placed, 70% built | placed at 64.5, 61.9 and 64.1% (west, east, hub); west built at 72.5% and hub 70.3% (missed) | west built at 72.9% and hub 70.7% (missed) |
| Utilization | base 40%, reduced 47%, each within 2 points | 42.1% (missed by 0.1 point) | 49.1% (missed) |
| West and east pins | same in both outlines, southern 70% | 544 west and 34 east pins below 1,012.9 um | at the base's coordinates and layers: the pin comparison passes on r39's routed base and r38's routed reduced outline (run after both, outside make, since r38's own checks found the base's folder being rebuilt) |
| Frozen netlist | reduced outline equivalent to the base's netlist | | frozen check and equivalence pass (8,645 flops on 16 chains in the base's order) |
| Cells | about 38,000 placed | 32,056 in synthesis; 41,880 on the final layout with antenna diodes, without taps and fill, 517,295 um2 | 41,818, 517,392 um2 |
| Static IR drop and power | 3% per rail at ss | 0.34% (5.45 mV) at 110.2 mW | 0.34% (5.44 mV) at 110.1 mW |
| Scan and four-state checks | every chain shifts, no X after reset | 16 chains pass, four-state simulation passes | 16 chains pass, four-state simulation passes |
| Sign-off | SIGNOFF PASS in both outlines | SIGNOFF OPEN, 27 passed; open: clocks, electrical (`signoff run` on r39's database at commit `eb31fa1`, whose open items and recorded figures are this README's; in the run itself, before its open items were written, clocks and antenna failed) | SIGNOFF FAIL, 26 passed; failed: clocks; open: antenna, electrical (in the run) |

## Status

Closed: the specification and interface, the design review table with its third review of the merge links, the protocol models (with the link in the pipeline model), the reference model and testbench (12 runs, 98.5% of lines and 98.1% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4 with the merge links, constraints for both modes, a floorplan that routes, clock trees built and balanced in both outlines, setup and hold in both outlines, no antenna net in the base (r39), detailed routing, DRC, LVS and GDS of both outlines, the frozen netlist with the base's scan chains and the reduced outline's equivalence to it, the pin match of the two outlines (on r39's base and r38's reduced outline), the hand-off views of both outlines (runs r39 and r38), the committed pin files, the locked limits with the base die area goal, and release 1.0 with its notes.

RTL freeze: the RTL is frozen at commit `ac055d8`, the last commit that changed `rtl/` or `design.json`, and the base implements its synthesis (32,056 cells). The first freeze was commit `0f8fd38` (31,491 cells); the merge links were added after it, with the reason, the review and the new latency figure in the Fieldfare-HPF Specification, sections Latency, Merge link and RTL freeze, and the Design Review, rows R3-1 to R3-5. The testbench changed after `ac055d8` by checks only. The reduced outline implements the frozen netlist, the base's synthesis with the base's scan chains (section Frozen netlist).

Open, with figures, causes and the attempts made in `signoff/pending`:

- Sign-off's clocks check, in both outlines: one register of bank 5's read control hangs alone on a register-tree buffer 864 um away (186.06 ps at tt in the base of r39, 232.62 ps in the reduced outline of r38, against 150). The ECO stage's rule for it (commit `f1fcbc9`) hangs it on a leaf net 37 um away on r39's layout; run r41 is its first run.
- Slew at ss (r39 base 68 pins, r38 reduced 102): register-tree leaf nets that cross macros, SRAM write data driven by the pair arbiters' multiplexers, antenna diodes; in r38's reduced outline also the serializer outputs, whose buffers r39's flow places at the pins. Slew repair in the ECO round on extracted parasitics was tried on r38's base and broke setup by 8.7 ns (a `clkbuf_1` repeater on a long net), so it is not in the flow.
- Antennas: none in the base of r39; 7 nets in the reduced outline of r38.
- The own clock-tree check: skew 1.226 and 0.446 ns in the base of r39, whose ends are that register and a 2.5 mm leaf net of the register tree; 0.486 ns at ss (met) and 0.206 ns at ff in the reduced outline of r38; clock-pin slew at ss on 28 and 30 pins.
- Region densities and utilization: the west strip built at 72.5% (r39 base) and 72.9% (r38 reduced) and the hub at 70.3% and 70.7%, against 70%; utilization 42.1% (target 40%) and 49.1% (target 47%).
- `make signoff` of one commit whole: run r38 ran the whole make at commit `96ee068` from a clean clone (the base to its ECO stage, the reduced outline in a second clone on the base's placement to sign-off); r39 restarted the base at the placement repair after the port-buffer fix, and r41 restarts both outlines at the tree stage.
- The figures in the integration notes are still run r33's; the hand-off views they describe are now r39's (base) and r38's (reduced outline), listed in the Fieldfare-HPF Hand-off Manifest.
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
