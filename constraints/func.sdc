# fieldfare_hpf functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 12.475 [get_ports core_clk]
create_clock -name dl_clk -period 24.95 [get_ports dl_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks dl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk dl_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift and the reset bypass are off in functional mode. The flow leaves
# both pins free so that its repair also sees the shift paths.
if {![info exists ::env(FLOW_FREE_TEST_PINS)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set input_ports [get_ports {core_clk dl_clk core_rst_n dl_rst_n cl_valid* cl_data* dl_data* scan_en test_mode scan_in*}]
set output_ports [get_ports {cl_throttle* ser_* scan_out*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $input_ports
set_load 0.010 $output_ports
set_load 0.020 [get_ports cl_throttle*]

# Slew limit for every pin. The kit's cells allow 1.5 ns; the SRAM address
# and mask pins are held to this limit in place of their 0.04 ns.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% on both sides and the
# kit cells' own corner spread on top: the median delay ratio of their
# buffers and clock-to-Q arcs at 0.1 ns and 10 fF is 1.68 from tt_025C_1v80
# to ss_100C_1v60 (late, setup checks too) and 0.66 to ff_n40C_1v95 (early),
# from scripts/views/delay_ratio.py. With both corners in one session, as in
# the flow, both apply.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "both"}]
set slow_ratio [expr {$role in {slow both} ? 1.68 : 1.0}]
set fast_ratio [expr {$role in {fast both} ? 0.66 : 1.0}]
set_timing_derate -late [expr {1.10 * $slow_ratio}] -cell_delay $sram
set_timing_derate -late [expr {1.10 * $slow_ratio}] -cell_check $sram
set_timing_derate -early [expr {0.90 * $fast_ratio}] -cell_delay $sram

# Cluster ports and throttles, against the registers' mean core_clk arrival
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.4 [get_ports {cl_valid* cl_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cl_valid* cl_data*}]
set_output_delay {*}$core_outside -max 5.6 [get_ports cl_throttle*]
set_output_delay {*}$core_outside -min 0.0 [get_ports cl_throttle*]

# Serializer
set_output_delay {*}$core_outside -max 5.0 [get_ports ser_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports ser_*]

# Downlink
set dl_outside [at_mean_arrival dl_clk]
set_input_delay {*}$dl_outside -max 12.5 [get_ports dl_data*]
set_input_delay {*}$dl_outside -min 0.0 [get_ports dl_data*]

# Test pins: scan_en and test_mode are static in this mode. The scan ports
# carry nothing while scan_en is low, and the tester times them like the
# cluster inputs and the serializer word. Chain 15 runs on dl_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 4.4 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 5.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$dl_outside -max 4.4 [get_ports {scan_in[15]}]
set_input_delay {*}$dl_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$dl_outside -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$dl_outside -min 0.0 [get_ports {scan_out[15]}]

# Asynchronous reset pins: each is bounded to one core_clk period into its
# synchronizers, with no hold check since the release is synchronized. The
# input delays only give the timer a start; the bound replaces them. The
# flow also repairs the scan shift mode's removal checks, where test_mode
# hands the reset pins to the flops and the tester times them like the other
# inputs (shift mode SDC), so there the pins keep that timing.
if {![info exists ::env(FLOW_FREE_TEST_PINS)]} {
    set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
    set_input_delay 0.0 -clock dl_clk [get_ports dl_rst_n]
    set_false_path -hold -from [get_ports {core_rst_n dl_rst_n}]
} else {
    set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
    set_input_delay {*}$dl_outside 0.0 [get_ports dl_rst_n]
}
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {core_rst_n dl_rst_n}]

# Crossings between core_clk and dl_clk: every path into a synchronizer's
# first stage (the FIFO's Gray write pointer, the downlink reset and its
# status into core_clk), and the FIFO words, which core_clk reads only once
# the synchronized pointer covers them. Each is bounded to one core_clk
# period. Hold does not apply, since the two clocks have no fixed phase.
# The FIFO words are named by the read register's D pins: every dl_clk path
# into them starts at the FIFO storage.
#
# The flow's session (scan_en and test_mode free) keeps the hold check from
# the downlink reset into its synchronizer, as the shift mode has it, where
# dl_rst_n is a port timed by the tester: without it the ECO round never
# repaired that path, and the reduced outline of run r41 missed hold in the
# shift mode there by 25 ps at ff. Sign-off reads this file without the
# flow's switch, so the functional mode keeps the false path.
set sync_inputs [get_pins {u_downlink_fifo/u_write_pointer_sync.first_stage*/D u_timing_unit/u_downlink_reset_sync.first_stage*/D u_downlink_rx/u_downlink_reset_sync.first_stage*/D}]
set_max_delay 12.475 -ignore_clock_latency -to $sync_inputs
if {![info exists ::env(FLOW_FREE_TEST_PINS)]} {
    set_false_path -hold -to $sync_inputs
} else {
    set_false_path -hold -to [get_pins {u_downlink_fifo/u_write_pointer_sync.first_stage*/D u_timing_unit/u_downlink_reset_sync.first_stage*/D}]
}
set fifo_read [get_pins u_downlink_fifo/event_word*/D]
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks dl_clk] -to $fifo_read
set_false_path -hold -from [get_clocks dl_clk] -to $fifo_read
