# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

The block is not signed off. The RTL, its testbench and the protocol models are in place, and the flow runs to placement; routing and sign-off have not been run yet.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | not yet timed after placement | |
| Downlink clock | 40.08 MHz, asynchronous | not yet timed | |
| Throughput | 1,000 clusters per 1,000 payload slots | 1000 | bench `test=workload` |
| Latency | at most 13 core cycles | 13 | bench `test=latency` |
| Cells | about 38,000 placed | not yet placed | |
| Utilization | 40% base, 47% reduced | not yet placed | |
| Static IR drop | 3% per rail | not yet run | |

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

`make bench` runs the testbench under `signoff`, `make model` the protocol models, `make place VARIANT=base` the flow to placement, and `make check-floorplan` the floorplan check on the placed database. Build results go to `build/`.
