#!/bin/sh
# Floorplan and scan targets held against a placed database: floorplan.tcl DATABASE.odb (VARIANT from the environment) \
CHECK_ODB="$1" exec openroad -exit -no_init -no_splash -threads 4 "$0"

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/outline.tcl
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set geometry [outline::compute $variant]
set misses 0

proc verdict {ok text} {
    global misses
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "MISS  no database to check: [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {none given}}]"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set want_die [dict get $geometry die]
set want_core [dict get $geometry core]
set have_die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set have_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set same 1
foreach have [concat $have_die $have_core] want [concat $want_die $want_core] {
    if {abs($have - $want) > 0.005} { set same 0 }
}
verdict $same "$variant outline: die {$have_die} and core {$have_core} as flow/outline.tcl gives"
set width [expr {[um [$core xMax]] - [um [$core xMin]]}]
set base_aspect [expr {$width / [dict get $geometry base_height]}]
verdict [expr {$base_aspect >= 1.55 && $base_aspect <= 1.65}] "base core aspect [format %.3f $base_aspect] within 1.55 to 1.65"

# Utilization: standard cells with taps and buffers, no fill or decap, over
# the core minus the macros. Before the clock tree, its buffers and the hold
# buffers are still to come (9% of the cell area in the first runs), so the
# window then lies 6 to 0 points below the target; after it, 2 either way.
set cells 0.0
set macros 0.0
set tree 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {![string match "*__fill_*" [$master getName]] && ![string match "*__decap_*" [$master getName]]} {
        set cells [expr {$cells + $area}]
    }
    if {[string match "clkbuf_*" [$inst getName]]} { incr tree }
}
set core_area [expr {$width * ([um [$core yMax]] - [um [$core yMin]])}]
set utilization [expr {100.0 * $cells / ($core_area - $macros)}]
set target [expr {100.0 * [dict get $geometry utilization]}]
lassign [expr {$tree ? {-2.0 2.0} : {-6.0 0.0}}] below above
verdict [expr {$utilization >= $target + $below && $utilization <= $target + $above}] \
    "utilization [format %.1f $utilization]% for a target of [format %.0f $target]%, [expr {$tree ? "with" : "before"}] the clock tree (window $below/+$above points; cells [format %.0f $cells] um2)"

# Macros: slot, orientation, grid and fixed status
set banks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr banks
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set top [um [$box yMax]]
    verdict [expr {$orient in {R0 MX}}] "$name orientation $orient is R0 or MX"
    set slot ""
    dict for {bank place} [dict get $geometry slots] {
        if {abs([lindex $place 0] - $x) < 0.001 && abs([lindex $place 1] - $y) < 0.001} { set slot $place }
    }
    verdict [expr {$slot ne "" && [lindex $slot 2] eq $orient}] "$name at $x $y $orient sits in a planned slot"
    set above [expr {fmod($top - 0.8, 6.9)}]
    verdict [expr {$above < 0.001 || $above > 6.899}] "$name top edge $top um is 0.8 um above a multiple of 6.9 um"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed ([$inst getPlacementStatus])"
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict 0 "$name has a halo"
        continue
    }
    lassign [dict get $geometry halo] halo_x halo_y
    verdict [expr {[um [$halo xMin]] >= $halo_x - 0.001 && [um [$halo xMax]] >= $halo_x - 0.001 && \
                   [um [$halo yMin]] >= $halo_y - 0.001 && [um [$halo yMax]] >= $halo_y - 0.001}] \
        "$name halo [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]] um"
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                       [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set bbox [$cell getBBox]
        if {[$bbox xMax] > [lindex $keep_out 0] && [$bbox xMin] < [lindex $keep_out 2] && \
            [$bbox yMax] > [lindex $keep_out 1] && [$bbox yMin] < [lindex $keep_out 3]} { incr intruders }
    }
    verdict [expr {$intruders == 0}] "$name keep-out holds no standard cell ($intruders found)"
}
verdict [expr {$banks == 8}] "$banks SRAM macros placed, 8 planned"
# Each channel east of the hub lies under one soft blockage
set dbu [$block getDbUnitsPerMicron]
foreach channel {S A B N} {
    lassign [lmap value [dict get $geometry regions $channel] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
    }
    verdict $covered "channel $channel lies under a soft blockage"
}

# Pins: sides, the 70% line, port order on the west edge, layers
set pin_top [dict get $geometry pin_top]
set west_top [dict create]
set west_bottom [dict create]
set misplaced {}
set high {}
set layers {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins] || [$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [$port getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side south
    }
    set want [expr {[string match cl_* $name] ? "west" : ([string match ser_* $name] ? "east" : "north")}]
    if {$side ne $want} { lappend misplaced "$name on $side" }
    if {$side in {west east} && [um [$box yMax]] > $pin_top} { lappend high $name }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] { dict set layers [[$shape getTechLayer] getName] 1 }
    }
    if {[regexp {^cl_(valid|throttle)\[(\d+)\]$} $name -> kind port_index] || \
        ([regexp {^cl_data\[(\d+)\]$} $name -> bit] && [set port_index [expr {$bit / 32}]] >= 0)} {
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        dict set west_bottom $port_index [expr {[dict exists $west_bottom $port_index] ? min($y0, [dict get $west_bottom $port_index]) : $y0}]
        dict set west_top $port_index [expr {[dict exists $west_top $port_index] ? max($y1, [dict get $west_top $port_index]) : $y1}]
    }
}
verdict [expr {![llength $misplaced]}] "signal pins on their planned sides[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
verdict [expr {![llength $high]}] "west and east pins below [format %.1f $pin_top] um, 70% of the reduced die[expr {[llength $high] ? ": [lrange $high 0 9]" : ""}]"
set ordered [expr {[dict size $west_top] == 16}]
for {set port_index 1} {$port_index < 16 && $ordered} {incr port_index} {
    if {[dict get $west_bottom $port_index] <= [dict get $west_top [expr {$port_index - 1}]]} { set ordered 0 }
}
verdict $ordered "west pins grouped by port, port 0 at the south"

# Routing layers: the flow's settings, the database's range, pins and grid
set config [read [open $root/flow/config.mk]]
verdict [regexp -line {^export MAX_ROUTING_LAYER = met4$} $config] "flow/config.mk routes signals up to met4"
set max_level [$block getMaxRoutingLayer]
set met4_level [[$tech findLayer met4] getRoutingLevel]
verdict [expr {$max_level == 0 || $max_level == $met4_level}] "database routing layers end at met4 (level $max_level)"
verdict [expr {[lsearch -regexp [dict keys $layers] {^met5$}] < 0}] "signal pins on [lsort [dict keys $layers]]"
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set grid_layers [$wire getWireShapeType] [[$wire getTechLayer] getName] 1 }
        }
    }
}
set straps [expr {[dict exists $grid_layers STRIPE] ? [lsort [dict keys [dict get $grid_layers STRIPE]]] : {}}]
set rails [expr {[dict exists $grid_layers FOLLOWPIN] ? [lsort [dict keys [dict get $grid_layers FOLLOWPIN]]] : {}}]
set other [lsort [lsearch -all -inline -not -regexp [dict keys $grid_layers] {^(STRIPE|FOLLOWPIN|DRCFILL)$}]]
verdict [expr {$straps eq {met4 met5} && $rails eq {met1} && ![llength $other]}] \
    "grid straps on {$straps}, rails on {$rails}[expr {[llength $other] ? ", other shapes: $other" : ""}]"

# Scan: every flop a scan flop, but the synchronizers' first stages and the
# flops that a first stage drives directly
proc synchronizer_stage {inst} {
    if {[string match "*first_stage*" [$inst getName]]} { return 1 }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} { return 0 }
    foreach iterm [[$d getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match "*first_stage*" [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}
set scan 0
set kept 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set cell [$master getName]
    if {[regexp {__s(e)?df|__sdlclkp_} $cell]} {
        incr scan
    } elseif {[synchronizer_stage $inst]} {
        incr kept
    } else {
        lappend plain "[$inst getName] ($cell)"
    }
}
verdict [expr {$scan > 0 && ![llength $plain]}] "$scan scan cells, $kept synchronizer flops, [llength $plain] other flops[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

# Chains: every scan flop shifts from somewhere and every scan port is used
set open_scan 0
foreach inst [$block getInsts] {
    if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr open_scan }
    }
}
set unused_ports {}
for {set index 0} {$index < 16} {incr index} {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} {
            lappend unused_ports $port
        }
    }
}
verdict [expr {!$open_scan && ![llength $unused_ports]}] "scan chains stitched: $open_scan open SCD or SCE pins, unused scan ports: [expr {[llength $unused_ports] ? $unused_ports : {none}}]"

# Supplies: every cell's power and ground pins on a supply net
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $unpowered]}] "[llength $unpowered] supply pins off the supply nets[expr {[llength $unpowered] ? ": [lrange $unpowered 0 4]" : ""}]"

# Density of each logic region and channel, against the placement budget
# or, once the clock tree is in, the budget of the built block
set built [expr {[llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkbuf_*]] > 0}]
set stage [expr {$built ? "built" : "placed"}]
set budget [dict get $geometry region_budget $stage]
dict for {name figures} [outline::densities $geometry] {
    lassign $figures rows area density
    verdict [expr {$density <= $budget}] "region $name $stage at [format %.1f [expr {100 * $density}]]% of [format %.0f $rows] um2 of rows (budget [format %.0f [expr {100 * $budget}]]%)"
}

puts [expr {$misses ? "FLOORPLAN CHECK FAILED: $misses misses" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$misses ? 1 : 0}]
