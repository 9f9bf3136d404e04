# Timing repair after the tree, with port budgets against the built tree

source $::env(FLOW_SCRIPTS)/clock_buffers.tcl
attach_sram_clocks
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_roots.tcl

# Propagated clocks for the balance, then the SDC again for the port budgets,
# which it takes from the registers' mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(FIELDFARE_SDC)
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
detailed_placement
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
