# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline after the clock tree, run r05](runs/r05-base-cts.png)

The block is not signed off. The RTL, its testbench, the protocol models and the flow to the clock tree are in place for both outlines. The first global route of the base outline did not converge (run r06), so the floorplan must be designed again before routing, and no whole sign-off run has been made yet. The figures below come from commit `0f8fd38` and the runs named in the table; `runs/README.rst` has the run table and a record of each run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup +2.07 ns base, +1.41 ns reduced, after placement with ideal clocks | r05, `flow/report_timing.tcl` |
| Hold | 50 ps uncertainty, at ss and ff | +0.03 ns at ff after placement, ideal clocks | r05 |
| Downlink clock | 40.08 MHz, asynchronous | met after placement | r05 |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 | bench `test=workload` |
| Latency | at most 13 core cycles | 13 (11 without contention) | bench `test=latency` |
| Cells | about 38,000 placed | 35,245 placed, 38,694 after the clock tree | r05 |
| Utilization | 40% base, 47% reduced | 40.3% and 47.3% after the clock tree | r05, floorplan check |
| Outline | about 1.6:1 | core 2,383.72 x 1,490.56 um (1.599), reduced 1,408.96 um high | `flow/outline.tcl` |
| Global route | no overflow | 21,066 overflow in 18,076 gcells, stopped | r06 |
| West and east pins | same in both outlines, southern 70% | identical, below 1,001.5 um | r05, `pins_match.tcl` |
| Static IR drop | 3% per rail | not yet run | |
| Sign-off | SIGNOFF PASS in both outlines | lock, design, bench, coverage, mutants pass; `--early` passes on the base placement; the rest not yet run | |

## Status

Closed: the specification and interface, the design review table, the protocol models, the reference model and testbench (12 runs, 98% line and branch coverage, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4, constraints for both modes, and the flow to the clock tree in both outlines with scan chains stitched.

Open, with the reasons in `signoff/pending`: a floorplan that routes (the macros block every signal layer, and the channels and gaps lack capacity, run r06), the clock tree (root slew, skew, SRAM clock pins), the region density budget after the tree, detailed routing, the hand-off views, and a whole sign-off run of each outline. The design is one flat level, so there is no hierarchy to time flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, self-checking testbench, SRAM simulation model |
| `model/murphi/` | protocol models of the frame order through the merge tree |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, grid, clock and routing hooks |
| `scripts/` | run-time views of the SRAM and the project's own floorplan check |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, verification plan, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, OpenROAD and the sky130A PDK with its SRAM macros. `make model` also needs Debian's `rumur`.

## Use

The test command that CI runs:

<!-- ci-command -->
    make ci
<!-- /ci-command -->

`make bench` runs the testbench under `signoff`, `make mutants` adds coverage and mutants, `make model` the protocol models, `make place VARIANT=base` (or `reduced`) the flow to placement, `make cts` to the clock tree, `make early` the early sign-off on the placed database, and `make check-floorplan` the floorplan check. The project's own checks are in `scripts/checks/`: `floorplan.tcl`, `scan_shift`, `xprop`, `clock_tree.tcl` and `pins_match.tcl`. Build results go to `build/`, which may be a link to a cache folder.
