# Timing repair after the tree, with port budgets against the built tree

source $::env(FLOW_SCRIPTS)/clock_buffers.tcl
attach_sram_clocks
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_roots.tcl

# The SDC measures the registers' mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(FIELDFARE_SDC)
estimate_parasitics -placement

repair_timing_helper
source $::env(FLOW_SCRIPTS)/removal.tcl
repair_removal 0.15
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
