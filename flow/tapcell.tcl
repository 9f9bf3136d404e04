# Rows cut back to each macro's halo, then well taps every 14 um

source $::env(FLOW_SCRIPTS)/outline.tcl
lassign [dict get [outline::compute $::env(VARIANT)] halo] halo_x halo_y

tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
