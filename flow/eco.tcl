# ECO round on the routed database at one corner: timing repair on
# extracted parasitics, and after the last round a new route of the block
#   ECO_IN=... ECO_SPEF=... ECO_OUT=... ECO_CORNER=slow|fast openroad -exit flow/eco.tcl
#
# The slow round repairs slew, capacitance and setup and leaves the wires
# as they were; the fast round repairs hold and then routes again. Routing
# only the changed nets stopped on a pin that had lost its access point
# (DRT-1231) after 20 minutes, so the block is routed again in full from a
# new global route, which takes about as long as the first detailed route.

# One corner a session, as sign-off times them: with both loaded, the
# port budgets and the SRAM derates mix the corners, and hold misses at
# the fast corner stay hidden.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_SCRIPTS) $root/flow
set corner $::env(ECO_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set library [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]

read_liberty $kit/$library
read_liberty $root/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(ECO_IN)
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1

# The hold round leaves scan_en and test_mode free, as the flow does, so
# that the shift paths are held too; hold does not depend on the period
if {$corner eq "fast"} {
    set ::env(FLOW_FREE_TEST_PINS) 1
}
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
source $root/flow/global_route.tcl
set_dont_use {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 *probe* *lpflow*}

# Parasitics extracted by flow/extract.tcl from the same database
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min

# Fill cells come back after the changes
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

if {$corner eq "fast"} {
    repair_timing -hold -hold_margin 0.03 -verbose
} else {
    repair_design -verbose
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
}

# New and resized cells are legalized; every other cell stays put
set changed 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
    } else {
        incr changed
    }
}
source $root/flow/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
utl::info FLW 951 "$corner round: $changed cells new or resized"

if {$corner eq "fast"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    pin_access
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::env(ECO_OUT).congestion.rpt
    detailed_route -output_drc $::env(ECO_OUT).drc.rpt -verbose 1

    # Antennas are reported, not repaired: 1,407 diodes in the base stalled
    # the router near 1,100 violations (run r12), so their repair needs room
    # in the logic regions first
    check_antennas
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
}
global_connect
write_db $::env(ECO_OUT)
