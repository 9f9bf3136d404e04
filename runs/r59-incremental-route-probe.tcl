#!/bin/sh
# Probe of run r59's record: the guides that an incremental global route gives a net that gains a pin \
PROBE_ODB="$1" PROBE_NETS="$2" exec openroad -exit -no_init -no_splash -threads 4 "$0"

# Usage: runs/r59-incremental-route-probe.tcl DATABASE.odb 'NET ...'
# (net names as the database spells them, in one Tcl list)
#
# Loads a routed database with the flow's global-route settings
# (flow/global_route.tcl: layer reserves, signals on met1 to met4, clocks on
# met3 and met4), prints each net's guides, then opens an incremental
# global route, connects one new diode beside each net's driver, as the
# antenna repair of the route and ECO stages does, closes the incremental
# route and prints the guides again. A guide line gives, for each layer,
# the sum of the longer side of the net's guide boxes on it, in um. Nothing
# is written back. A net that the database does not have, or that has no
# driver, fails the probe.

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_SCRIPTS) $root/flow
source $root/flow/corners.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $root/flow/layer_rc.tcl
source $root/flow/global_route.tcl
set block [ord::get_db_block]

proc guides {label net} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / 1000}]
    }
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend text "$layer [dict get $lengths $layer]"
    }
    puts "probe: $label [$net getName] ([$net getSigType]): [join $text {, }]"
}

set nets {}
foreach name $::env(PROBE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        puts "FAIL  no net with a driver named '$name'"
        exit 1
    }
    lappend nets $net
    guides before $net
}

global_route -start_incremental
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set index 0
foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set inst [odb::dbInst_create $block $diode probe_diode_[incr index]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm DIODE] connect $net
}
global_route -end_incremental

foreach net $nets {
    guides after $net
}
