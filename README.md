# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline after placement, run r09 floorplan](runs/r09-base-place.png)

The block is not signed off. STATUS_PARAGRAPH

## Targets

TARGET_TABLE

## Status

STATUS_SECTION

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

`make bench` runs the testbench under `signoff`, `make mutants` adds coverage and mutants, `make model` the protocol models, `make place VARIANT=base` (or `reduced`) the flow to placement, `make cts`, `make grt` and `make route` the later stages, `make eco` the ECO stage on the routed database, `make finish` the GDS, `make handoff` the hand-off views in `build/handoff-VARIANT`, `make early` the early sign-off on the placed database, and `make check-floorplan` the floorplan check. `make signoff` rebuilds both outlines from a clean checkout and runs `signoff run` on each, followed by the project's own checks (`scripts/own_checks`: scan shift, four-state simulation, floorplan and utilization, clock tree at both corners, and for the reduced outline the pin comparison). The design is one flat level, so there is no hierarchy to time flat. Build results go to `build/`, which may be a link to a cache folder.
