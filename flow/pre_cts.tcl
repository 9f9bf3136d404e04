# Before the tree: placement padding, and the SRAM clock pins set aside

source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/sram_clocks.tcl
detach_sram_clocks
