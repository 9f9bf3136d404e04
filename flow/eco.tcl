# ECO round on the routed database, at one corner: timing repair on
# extracted parasitics, then incremental routing of what changed
#   ECO_IN=... ECO_OUT=... ECO_CORNER=slow|fast openroad -exit flow/eco.tcl

# One corner a session, as sign-off times them: with both loaded, the
# port budgets and the SRAM derates mix the corners, and hold misses at
# the fast corner stay hidden.
set root [file normalize [file join [file dirname [info script]] ..]]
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

# Extracted parasitics for the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Fill cells come back after the changes
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if {$corner eq "fast"} {
    repair_timing -hold -hold_margin 0.03 -verbose
} else {
    repair_design -verbose
    repair_timing -setup -setup_margin 0.0 -verbose
}

# New and resized cells are legalized; every other cell stays put
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [[$inst getMaster] getName] eq [lindex [dict get $before [$inst getName]] 0]} {
        $inst setPlacementStatus LOCKED
    }
}
source $root/flow/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets with a new, moved or resized cell lose their wires and are routed again
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
utl::info FLW 951 "$touched nets unrouted for the ECO"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -verbose 0
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUT)
