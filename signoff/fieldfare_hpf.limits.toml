# Fieldfare-HPF sign-off limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the planned 38,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"          # static drop is judged at the slow corner, like every other target
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0 }

[timing]
max_delay_ns = 12.475              # one core_clk period bounds every crossing and asynchronous input

# functional mode clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["dl_clk"]
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]

# scan shift clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["dl_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]
optional = true

# functional mode ports
[[timing.port]]
name = ["cl_valid*", "cl_data*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["cl_throttle*"]
modes = ["func"]
output_ns = [0.0, 5.6]
load_ff = 20.0

[[timing.port]]
name = ["ser_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["dl_data*"]
modes = ["func"]
input_ns = [0.0, 12.5]

# scan shift ports, a quarter of the 40 ns shift period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput and latency, from the testbench's sustained workload and latency runs
[[goal]]
figure = "bench_clusters_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 13

# base outline, fixed at RTL freeze: 40% of the core less the macros for the
# final cell area then (513,681 um2 with taps) at aspect 1.57, die
# 2,385.56 x 1,525.92 um; the reduced outline is smaller
[[goal]]
figure = "die_area_um2"
max = 3640200
