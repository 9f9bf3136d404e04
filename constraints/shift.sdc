# fieldfare_hpf scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both at the tester's shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name dl_clk -period 40.0 [get_ports dl_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks dl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk dl_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: every scan flop takes its chain input, every clock gate is open,
# and test_mode hands the reset pins straight to the flops
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set input_ports [get_ports {core_clk dl_clk core_rst_n dl_rst_n cl_valid* cl_data* dl_data* scan_en test_mode scan_in*}]
set output_ports [get_ports {cl_throttle* ser_* scan_out*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $input_ports
set_load 0.010 $output_ports
set_load 0.020 [get_ports cl_throttle*]

# Slew limit for every pin. The kit's cells allow 1.5 ns; the SRAM address
# and mask pins are held to this limit in place of their 0.04 ns.
set_max_transition 0.75 [current_design]

# On-chip variation, and the SRAM's typical view as in the functional mode
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "both"}]
set slow_ratio [expr {$role in {slow both} ? 1.68 : 1.0}]
set fast_ratio [expr {$role in {fast both} ? 0.66 : 1.0}]
set_timing_derate -late [expr {1.10 * $slow_ratio}] -cell_delay $sram
set_timing_derate -late [expr {1.10 * $slow_ratio}] -cell_check $sram
set_timing_derate -early [expr {0.90 * $fast_ratio}] -cell_delay $sram

# Every port gets a quarter of the shift period on each side, against the
# clock of its domain; chain 15 and the downlink are in dl_clk
set core_outside [at_mean_arrival core_clk]
set dl_outside [at_mean_arrival dl_clk]
set core_inputs [get_ports {core_rst_n cl_valid* cl_data* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {cl_throttle* ser_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$dl_outside -max 10.0 [get_ports {dl_rst_n dl_data* scan_in[15]}]
set_input_delay {*}$dl_outside -min 0.0 [get_ports {dl_rst_n dl_data* scan_in[15]}]
set_output_delay {*}$dl_outside -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$dl_outside -min 0.0 [get_ports {scan_out[15]}]

# Crossings between core_clk and dl_clk, bounded as in the functional mode.
# The downlink reset is a tester-timed port here, so it keeps its hold check
# and its synchronizer is left out.
set sync_inputs [get_pins {u_downlink_fifo/u_write_pointer_sync.first_stage*/D u_timing_unit/u_downlink_reset_sync.first_stage*/D}]
set_max_delay 12.475 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs
set fifo_read [get_pins u_downlink_fifo/event_word*/D]
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks dl_clk] -to $fifo_read
set_false_path -hold -from [get_clocks dl_clk] -to $fifo_read
