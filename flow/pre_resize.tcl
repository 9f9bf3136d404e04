# Before the repair after global placement: scan chains by location, then
# the port and SRAM read buffers at their pins, so that the repair buffers
# the nets of all three
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
source $::env(FLOW_SCRIPTS)/sram_buffers.tcl
