# Functional-mode timing of a placed or clocked database at one corner, with
# the sign-off SDC as it stands (scan_en and test_mode held at 0)
#   DATABASE=... CORNER=slow|fast openroad -exit flow/report_timing.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]

read_liberty $kit/sky130_fd_sc_hd/lib/$cell_lib
read_liberty $root/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(DATABASE)

# After the tree, clocks are propagated and port budgets follow it
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
set ::env(SIGNOFF_ROLE) $corner
read_sdc $root/constraints/func.sdc

source $root/flow/layer_rc.tcl
estimate_parasitics -placement

puts "database $::env(DATABASE)"
puts "corner $corner, clock tree built $::clock_tree_built"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
