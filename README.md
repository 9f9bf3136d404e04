# Fieldfare-HPF

Fieldfare-HPF is the heartbeat packet former of a TPC front-end link ASIC. It takes zero-suppressed clusters from 16 digitizer groups, stores them in eight 512x32 SRAM banks, merges them in time order through a four-level tree and sends fixed 8 KB link pages to the serializer at one 32-bit word per 80.16 MHz cycle. It is one flat block, `fieldfare_hpf`, in sky130hd, implemented in a base outline and in a reduced outline from the same frozen netlist.

![Base outline as routed, run r33 (the same layout as r26 and r30): grey macros, ingress blue, downlink purple, read control green, head buffers light green, merge tree orange, packer and timing unit red, clock and repair buffers brown](runs/r26-base-routed.png)

Release 1.0 is commit `3c3a3d9`, which adds `doc/release.rst`, the release notes (one sentence of them, on the cause of the reduced outline's late clock leaf, was corrected after the release). Its flow is that of commit `562e157`, and run r33 is `make signoff` of that commit in a clean clone, which built both outlines end to end without intervention (`runs/r33-make-signoff.rst`). Neither outline is signed off. The list of open items in `signoff/pending` changed after the run, so `signoff run` was run again on r33's databases with it, and the verdicts here are from that run. The base gives SIGNOFF OPEN with 26 checks passing, DRC, LVS, routing, equivalence, crossings, clocks, power and IR drop among them, and misses setup by 1.00 ns at ss on 49 endpoints of the merge tree's longest loop, with 175 pins over the slew limit, 5 over the capacitance limit and 5 antenna nets. The reduced outline implements the frozen netlist with the base's scan chains and pins and gives SIGNOFF OPEN with 27 checks passing. It meets setup and hold (+0.007 ns at ss, +0.017 ns at ff after its ECO round), and its frozen-netlist check, equivalence, DRC, LVS and routing pass, with its west and east pins matching the base's on the routed databases. It is open on two clock items (two clock pins at 265 ps against 150 ps at tt, and port skew in shift mode 1.231 ns against 1.2 ns), on 284 slew pins and 1 capacitance pin at ss, and on 16 antenna nets. Every open item is in `signoff/pending` with its figure, cause and attempts. The figures below name their run, and `runs/README.rst` has the run table and a record of each run.

## Targets

Both columns are from run r33 (commit `562e157`) unless a cell names another run. The base of r33 is the same layout as r30's and r26's, cell for cell.

| Target | Specification | Base | Reduced |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C with OCV | setup -1.00 ns at ss on 49 endpoints (level-1 node 5's round trip to level-2 node 2); +3.20 ns at tt, +3.96 ns at ff | setup +0.007 ns at ss, +3.32 ns at tt, +3.98 ns at ff |
| Hold and removal | 50 ps uncertainty, at ss and ff | hold +0.053 ns at ff, removal met, both modes | hold +0.017 ns at ff in shift (+0.047 ns in functional mode), removal met |
| Downlink clock | 40.08 MHz, asynchronous | no dl_clk path among the misses | met |
| Throughput | 1,000 clusters per 1,000 payload slots | 1,000 (testbench `test=workload`) | the same netlist |
| Latency | at most 13 core cycles | 13, 11 without contention (testbench `test=latency`) | the same netlist |
| Outline | about 1.6:1; base die within 3,640,200 um2, reduced within 3,452,100 um2 | die 2,380.04 x 1,525.92 um, 3,631,751 um2, core aspect 1.569 | die 2,380.04 x 1,447.04 um, 3,444,013 um2 |
| Global route | no overflow beyond the macro-edge residue | 230, all on macro edges | 361, part of it at bank 3's west corners |
| Detailed route, DRC, LVS | clean | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean |
| Antennas | none | 5 nets | 16 nets (one repair round after routing, then the ECO round's route) |
| Slew and capacitance | 0.75 ns, Liberty limits, every corner | 175 and 5 pins at ss, 25 and 2 at tt, 17 slew pins at ff | 284 and 1 pins at ss, 93 slew pins at tt, 40 at ff |
| Clock tree | skew 0.5 ns at ss and 0.2 ns at ff, mean insertion 4.2 and 1.6 ns, clock slew 150 ps at tt | sign-off's clock checks pass; own check: skew 1.443 and 0.545 ns (missed), mean insertion met, clock-pin slew 0.962 ns on 10 pins at ss (missed) | sign-off's clocks check misses two items (clock slew 265 ps at tt on 2 pins, shift-mode port skew 1.231 ns against 1.2 ns); own check: skew 1.680 and 0.576 ns, mean insertion 4.346 and 1.616 ns, clock-pin slew 1.790 ns on 32 pins at ss (all missed) |
| Region density | 65% placed, 70% built | floorplan check passes (west built at 69.9%) | placed at 63.1, 61.6 and 63.0%; west built at 70.3% (missed) |
| West and east pins | same in both outlines, southern 70% | 544 west and 34 east pins below 1,012.9 um | at the base's coordinates and layers on the routed databases (pins_match passes) |
| Frozen netlist | reduced outline equivalent to the base's netlist | | frozen check and equivalence pass (8,423 flops on 16 chains in the base's order) |
| Cells | about 38,000 placed | 40,222 placed, 503,248 um2 | 40,270 placed, 503,789 um2 |
| Static IR drop and power | 3% per rail at ss | 0.34% (5.37 mV) at 108.7 mW | 0.34% (5.48 mV) at 108.9 mW |
| Scan and four-state checks | every chain shifts, no X after reset | 16 chains pass, four-state simulation passes | 16 chains pass, four-state simulation passes |
| Sign-off | SIGNOFF PASS in both outlines | SIGNOFF OPEN, 26 passed (sign-off run again on r33's database with the release's `signoff/pending`) | SIGNOFF OPEN, 27 passed (likewise) |

## Status

Closed: the specification and interface, the design review table, the protocol models, the reference model and testbench (12 runs, 98.4% of lines and 98.0% of branches covered, 28 of 30 and 20 of 20 mutants caught), the RTL at `HEAD_DEPTH` 4, constraints for both modes, a floorplan that routes, clock trees built and balanced in both outlines, with the reduced outline's trunk in the north channel (their skew, insertion and slew targets are open, below), hold and removal in both outlines, setup in the reduced outline, detailed routing, DRC, LVS and GDS of both outlines, the frozen netlist with the base's scan chains and the reduced outline's equivalence to it, the pin match of the two outlines, the hand-off views of both outlines (run r33, listed in the Fieldfare-HPF Hand-off Manifest), the committed pin files, the locked limits with the base die area goal, `make signoff` of one commit end to end for both outlines (run r33), and release 1.0 with its notes.

RTL freeze: the RTL and testbench are frozen at commit `0f8fd38`, the last commit that changed `rtl/` or `design.json`. The base implements its synthesis (31,491 cells); the reduced outline implements the frozen netlist, that synthesis with the base's scan chains (Fieldfare-HPF Specification, section Frozen netlist). No RTL change has been made: the setup miss is the merge tree's round trip between the east strip and the hub, and the registered link or new pairing of banks that would cut it is not taken yet.

Open, with figures, causes and the attempts made in `signoff/pending`:

- Setup at ss on level-1 node 5's round trip in the base (-1.00 ns). The global router sends the link round through the south and west strips (run r25), past a hub whose logic spills into channel A's mouth at placement (r30). A timing-driven global route left the route unchanged (r25), the node placed in channel A overflowed global routing (r27), and a higher placement density kept the hub's logic in but overflowed global routing over the hub (r31). What is left needs less logic in the hub, fewer long links into it, a new pairing of banks, or a registered link.
- Slew and capacitance (base 175 and 5 pins at ss, reduced 284 and 1), from the route stage's repair on global-route parasitics. Driver sizing took the base's to 112 and 1 on unchanged wires, but as an ECO step its reroute made them worse (r28), so it is not in the flow.
- Antennas: 5 nets in the base, 16 in the reduced outline.
- The clock trees against the specification's skew, insertion and slew targets: the base's skew (own check 1.443 and 0.545 ns), and in the reduced outline two items of sign-off's clocks check and the own check's misses. The trunk in the north channel (r32, r33) took the reduced skew from 2.024 to 1.680 ns. What is left are level-1 buffers whose loads lie on both sides of a macro, left where the builder put them, with antenna diodes on their nets (r33).
- The reduced outline's west region, built at 70.3% against 70%.
- The ECO round's retry after a pin without an access point (DRT-1231). In release 1.0 it runs in the same session, which does not work (r32); in run r33 no pin stopped the round, so it closed. After the release, make runs the retry as a new round in a new session with the pins' cells moved one site; on r30's reduced database that closed in three rounds (r32), but it has not run in a whole `make signoff`, so the figures here do not rest on it.
- Sign-off's `rtl` check passes with one of its 25,842 compare points (`u_page_packer.ser_data[9]`) resting on 20,000 random cycles rather than a proof, in both outlines.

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
