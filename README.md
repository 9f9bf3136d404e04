# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r26: grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red, clock and repair buffers brown](runs/r26-base-routed.png)

The block is not signed off, and release 1.0 has not been made. Run r26 is `make signoff` of commit `76724c0` in a clean clone, nothing carried over from an earlier run (`runs/r26-make-signoff.rst`). Its base gives SIGNOFF OPEN: 25 checks pass, DRC, LVS, routing, equivalence, crossings, clocks, power and IR drop among them, and what fails is on the pending list. Open in the base: setup misses by 1.00 ns at ss on 49 endpoints of the merge tree's longest loop, 175 pins break the slew limit and 5 the capacitance limit at ss, and 5 nets the antenna rule; hold and removal are met at every corner. The project's own checks pass on the base except the clock tree's skew. Its reduced outline, built in the same make from the frozen netlist with the base's scan chains and pin file, cleared detailed routing and was in the router's antenna rounds when this was written, so it has no sign-off yet; its last whole sign-off is run r18's (SIGNOFF FAIL, before it took the frozen netlist). `runs/README.rst` has the run table and a record of each run.

## Targets

Base figures are from run r26 (commit `76724c0`). Reduced figures are from run r26 as far as it had got (placement, tree, global and detailed route), and from run r18 where the row says so.

| Target | Specification | Base | Reduced |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup -1.00 ns at ss on 49 endpoints (level-1 node 5's round trip to level-2 node 2); +3.20 ns at tt, +3.96 ns at ff | met at global route within the flow's 0.6 ns margin (r26); not yet extracted; -1.71 ns in r18 |
| Hold and removal | 50 ps uncertainty, at ss and ff | hold +0.053 ns at ff, removal met, both modes | not yet timed on extraction |
| Downlink clock | 40.08 MHz, asynchronous | no dl_clk path among the misses | not yet timed |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 (testbench `test=workload`) | the same netlist |
| Latency | at most 13 core cycles | 13, 11 without contention (testbench `test=latency`) | the same netlist |
| Outline | about 1.6:1; base die within 3,640,200 um2, reduced within 3,452,100 um2 | die 2,380.04 x 1,525.92 um, 3,631,751 um2, core aspect 1.569 | die 2,380.04 x 1,447.04 um, 3,444,013 um2 |
| Global route | no overflow beyond the macro-edge residue | 230, all on macro edges | 408, part of it at bank 3's west corners |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS clean | detailed route clean after about 46 iterations (r26); DRC and LVS not yet run |
| Antennas | none | 5 nets | 84 after the route, repair under way (r26); 420 in r18 |
| Slew and capacitance | 0.75 ns, Liberty limits, every corner | 175 and 5 pins at ss, 25 and 2 at tt, 17 slew pins at ff | not yet timed; 375 slew pins in r18 |
| Clock tree | skew 0.5 ns at ss and 0.2 ns at ff, mean insertion 4.2 and 1.6 ns, clock slew 150 ps at tt | sign-off's clock checks pass; own check: skew 1.443 and 0.545 ns (missed), mean insertion met, clock-pin slew 0.962 ns on 10 pins at ss (missed) | not yet measured |
| Region density | 65% placed, 70% built | floorplan check passes | placed at 63.1, 61.6 and 63.0% (west, east, hub) |
| West and east pins | same in both outlines, southern 70% | 544 west and 34 east pins below 1,012.9 um | read from the base's committed pin file; compared on the routed databases in r18 only (pass) |
| Frozen netlist | reduced outline equivalent to the base's netlist | | implements the frozen netlist (8,423 flops on 16 chains in the base's order); the frozen check has passed only on a trial placement |
| Cells | about 38,000 placed | 40,222 placed, 503,248 um2 | not yet counted; 38,760 in r18 |
| Static IR drop and power | 3% per rail at ss | 0.34% (5.37 mV) at 108.7 mW | not yet run; 0.34% at 108.5 mW in r18 |
| Scan and four-state checks | every chain shifts, no X after reset | 16 chains pass, four-state simulation passes | not yet run; passed in r18 |
| Sign-off | SIGNOFF PASS in both outlines | SIGNOFF OPEN, 25 passed | not yet run; SIGNOFF FAIL, 22 passed, in r18 |

## Status

Closed: the specification and interface, the design review table, the protocol models, the reference model and testbench (12 runs, 98.4% of lines and 98.0% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4, constraints for both modes, a floorplan that routes, the clock trees with their balance of branches, hold and removal, detailed routing, DRC, LVS and GDS of the base, its hand-off views (run r26), the frozen netlist with the base's scan chains, the committed pin files, the locked limits with the base die area goal, and `make signoff` of one commit end to end for the base (run r26).

RTL freeze: the RTL and testbench are frozen at commit `0f8fd38`, the last commit that changed `rtl/` or `design.json`. The base implements its synthesis (31,491 cells); the reduced outline implements the frozen netlist, that synthesis with the base's scan chains (Fieldfare-HPF Specification, section Frozen netlist). No RTL change has been made: the setup miss is the merge tree's round trip between the east strip and the hub, and the registered link or new pairing of banks that would cut it is not taken yet.

Open, with figures, causes and the attempts made in `signoff/pending`:

- Setup at ss on level-1 node 5's round trip (-1.00 ns). The global router sends the link round through the south and west strips (run r25). A timing-driven global route left the route unchanged (r25), and the node placed in channel A overflowed global routing (r27). What is left needs fewer long links into the hub, a new pairing of banks, or a registered link.
- Slew and capacitance (175 and 5 pins at ss), from the route stage's repair on global-route parasitics. Driver sizing took them to 112 and 1 on unchanged wires, but as an ECO step its reroute made them worse (r28), so it is not in the flow.
- 5 antenna nets.
- The clock tree's skew against the specification's 0.5 and 0.2 ns (own check: 1.443 and 0.545 ns).
- The reduced outline's sign-off, pin comparison and hand-off views from run r26, whose make was still running, and with it the end of `make signoff` for both outlines of one commit and release 1.0.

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

`make bench` runs the testbench under `signoff`, `make mutants` adds coverage and mutants, `make model` the protocol models, `make place VARIANT=base` (or `reduced`) the flow to placement, `make cts`, `make grt` and `make route` the later stages, `make eco` the ECO stage on the routed database, `make finish` the GDS from the ECO stage's database, `make handoff` the hand-off views in `build/handoff-VARIANT` with their checksums, `make pins` the committed pin files, `make early` the early sign-off on the placed database, and `make check-floorplan` the floorplan check. `make signoff` rebuilds both outlines from a clean checkout, the base first and then the reduced outline from the frozen netlist, and runs `signoff run` on each (with `SIGNOFF_ARGS=--record` it also writes the run's figures into `runs/signoff.csv`), followed by the project's own checks (`scripts/own_checks`: scan shift, four-state simulation, floorplan and utilization, clock tree at both corners, and for the reduced outline the pin comparison). `scripts/reports/paths.tcl DATABASE SPEF` prints the routed slack of the serializer, throttle, SRAM read-data and read-address paths and the hold cells' setup slack. The design is one flat level, so there is no hierarchy to time flat. Build results go to `build/`, which may be a link to a cache folder.
