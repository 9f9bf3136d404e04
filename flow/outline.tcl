# Outline, macro slots, channels and pin zones of fieldfare_hpf, in um
#
# Sourced by the flow's hooks and the floorplan check. From the makefile:
#   tclsh flow/outline.tcl VARIANT die_area|core_area|summary

namespace eval outline {
    # Final standard-cell area: logic, taps, clock and repair buffers, no fill
    # or decap. At HEAD_DEPTH 4 the base held 499,759 um2 after the clock tree
    # and hold repair (run r04), and 2% more is kept for global-route repair
    # and antenna diodes.
    variable cell_area 510000.0

    # Utilization of the free area (core minus macros) in each outline
    variable utilization {base 0.40 reduced 0.47}

    # Base aspect ratio, and the range that the outline may use
    variable aspect 1.6
    variable aspect_range {1.55 1.65}

    # Kit grid
    variable site_width 0.46
    variable row_height 2.72
    variable margin_x 10.12
    variable margin_y 10.88

    # sky130_sram_2kbyte_1rw1r_32x512_8
    variable macro_width 683.1
    variable macro_height 416.54
    variable macro_count 8

    # Macro top edges sit 0.8 um above a multiple of 6.9 um, where SRAM
    # columns on this kit routed. Each row is pushed up to the next such line.
    variable top_grid 6.9
    variable top_offset 0.8

    # Least channel heights in the reduced outline. The channels hold wiring
    # and repeaters only. S carries the south row's write buses to their
    # corners and N the north row's; A and B carry read data, the east
    # column's merge outputs and the middle row's write bus.
    variable channel_min {S 20.0 A 60.0 B 60.0 N 20.0}

    # Gaps between columns serve the macros' short-edge pins only
    variable gap 40.0

    # Share of the spare width given to the west strip, which holds the 16
    # ingress units and the downlink; the east strip gets the rest for the
    # east column's read side and the packer
    variable west_share 0.6
    variable strip_min 60.0

    # Keep-out around each macro: the gaps hold no rows, and the channels
    # keep room for pin access
    variable halo_x 12.65
    variable halo_y 4.08

    # Keep-out on the short edges that face the west and east strips. The
    # reduced outline's strips lose the north strip's rows but hold the same
    # cells, so there these edges keep out no more than the long ones. Their
    # pins are on met3, which the cells beside them leave free.
    variable strip_halo {base 12.65 reduced 4.08}

    # Density budget of each logic region: standard-cell area over its row
    # area, at placement and on a database with the clock tree, repair and
    # hold buffers in. The channels hold no logic, so the west strip, the
    # hub and the east strip carry every cell, and at 47% in the reduced
    # outline they are placed at 61 to 64% (run r10). Tree and repair add
    # about four points, and the routed block stays under 70%.
    variable region_budget {placed 0.65 built 0.70}

    # West and east pins stay below this share of the reduced die's height
    variable pin_share 0.70

    # Bank b goes to slot {row column}; banks follow the port order from the
    # south. The west column holds two banks, and its middle slot is the hub,
    # open to the west strip, so that the ingress traffic and the merge tree
    # need not cross a column of macros.
    variable slots {
        0 {south west} 1 {north west}
        2 {south centre} 3 {middle centre} 4 {north centre}
        5 {south east} 6 {middle east} 7 {north east}
    }
    variable orientation {south R0 middle MX north MX}

    # Values on the 5 nm manufacturing grid, printed without float noise
    proc fixed {value} {
        return [format %.3f [expr {0.005 * round($value / 0.005)}]]
    }

    # Row origins and the least reduced core height, with extra height added
    # to channels A and B
    proc rows {{extra 0.0}} {
        variable margin_y
        variable macro_height
        variable top_grid
        variable top_offset
        variable channel_min
        set y [expr {$margin_y + [dict get $channel_min S]}]
        set bottoms {}
        foreach row {south middle north} channel {A B {}} {
            set top [expr {$top_offset + $top_grid * ceil(($y + $macro_height - $top_offset) / $top_grid - 1e-9)}]
            dict set bottoms $row [expr {$top - $macro_height}]
            if {$channel ne ""} { set y [expr {$top + [dict get $channel_min $channel] + $extra}] }
        }
        set least [expr {$top + [dict get $channel_min N] - $margin_y}]
        return [list $bottoms $least]
    }

    proc compute {variant} {
        variable cell_area
        variable utilization
        variable aspect
        variable aspect_range
        variable site_width
        variable row_height
        variable margin_x
        variable margin_y
        variable macro_width
        variable macro_height
        variable macro_count
        variable gap
        variable west_share
        variable strip_min
        variable halo_x
        variable halo_y
        variable strip_halo
        variable pin_share
        variable region_budget
        variable top_grid
        variable slots
        variable orientation
        variable geometry

        if {$variant ni {base reduced}} { error "variant must be base or reduced, not '$variant'" }
        set macros [expr {$macro_count * $macro_width * $macro_height}]
        set free_base [expr {$cell_area / [dict get $utilization base]}]
        set free_reduced [expr {$cell_area / [dict get $utilization reduced]}]
        lassign [rows] bottoms least

        # Base outline at the aspect target, unless the reduced outline then
        # cannot hold the macro stack and its channels: the reduced height is
        # then fixed at its least value and the aspect moves.
        set height [expr {sqrt(($free_base + $macros) / $aspect)}]
        set width [expr {$aspect * $height}]
        set reduced [expr {($free_reduced + $macros) / $width}]
        if {$reduced < $least} {
            set reduced $least
            set width [expr {($free_reduced + $macros) / $reduced}]
            set height [expr {($free_base + $macros) / $width}]
        }
        set width [expr {$site_width * round($width / $site_width)}]
        set height [expr {$row_height * round($height / $row_height)}]
        set reduced [expr {max($row_height * round($reduced / $row_height), $row_height * ceil($least / $row_height - 1e-9))}]
        set ratio [expr {$width / $height}]

        # Height that the reduced outline has above the least stack goes to
        # channels A and B, in whole steps of the top-edge grid, for the
        # bank-local logic that the strips and the hub cannot hold
        set steps [expr {int(($reduced - $least) / 2 / $top_grid)}]
        lassign [rows [expr {$steps * $top_grid}]] bottoms
        lassign $aspect_range low high
        if {$ratio < $low - 1e-6 || $ratio > $high + 1e-6} {
            error "outline at risk: aspect [format %.3f $ratio] is outside $aspect_range at [format %.0f $cell_area] um2 of cells"
        }

        # Columns: west strip, three macros with two gaps, east strip
        set spare [expr {$width - 3 * $macro_width - 2 * $gap}]
        set west [expr {$site_width * round($spare * $west_share / $site_width)}]
        set pitch [expr {$site_width * ceil(($macro_width + $gap) / $site_width - 1e-9)}]
        set east [expr {$width - $west - 2 * $pitch - $macro_width}]
        if {$west < $strip_min || $east < $strip_min} {
            error "strips of [format %.1f $west] and [format %.1f $east] um are below $strip_min um"
        }
        set columns [dict create \
            west [expr {$margin_x + $west}] \
            centre [expr {$margin_x + $west + $pitch}] \
            east [expr {$margin_x + $west + 2 * $pitch}]]

        set core_height [expr {$variant eq "base" ? $height : $reduced}]
        set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $core_height}]]
        set die [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
        set reduced_die [expr {$reduced + 2 * $margin_y}]

        set placed {}
        set halos {}
        set outer [dict get $strip_halo $variant]
        dict for {bank slot} $slots {
            lassign $slot row column
            dict set placed $bank [list [dict get $columns $column] [dict get $bottoms $row] [dict get $orientation $row]]
            set west_side [expr {$column eq "west" ? $outer : $halo_x}]
            set east_side [expr {$column eq "east" ? $outer : $halo_x}]
            dict set halos $bank [list $west_side $halo_y $east_side $halo_y]
        }

        set top_of [dict map {row y} $bottoms { expr {$y + $macro_height} }]
        set channels [dict create \
            S [expr {[dict get $bottoms south] - $margin_y}] \
            A [expr {[dict get $bottoms middle] - [dict get $top_of south]}] \
            B [expr {[dict get $bottoms north] - [dict get $top_of middle]}] \
            N [expr {[lindex $core 3] - [dict get $top_of north]}]]

        # Logic regions for the density budget. Channels are named by the
        # span east of the hub, where they carry the wiring to the centre and
        # east columns, and S and N also run under and over the west column.
        set x0 [lindex $core 0]
        set x1 [lindex $core 2]
        set hub_x1 [dict get $columns centre]
        set east_x1 [expr {[dict get $columns east] + $macro_width}]
        set regions [dict create \
            west [list $x0 [lindex $core 1] [dict get $columns west] [lindex $core 3]] \
            east [list $east_x1 [lindex $core 1] $x1 [lindex $core 3]] \
            hub [list [dict get $columns west] [dict get $top_of south] $hub_x1 [dict get $bottoms north]] \
            A [list $hub_x1 [dict get $top_of south] $east_x1 [dict get $bottoms middle]] \
            B [list $hub_x1 [dict get $top_of middle] $east_x1 [dict get $bottoms north]] \
            S [list [dict get $columns west] [lindex $core 1] $east_x1 [dict get $bottoms south]] \
            N [list [dict get $columns west] [dict get $top_of north] $east_x1 [lindex $core 3]]]

        set bottoms [dict map {row y} $bottoms { fixed $y }]
        set top_of [dict map {row y} $top_of { fixed $y }]
        set channels [dict map {name h} $channels { fixed $h }]
        set columns [dict map {name x} $columns { fixed $x }]
        set placed [dict map {bank slot} $placed { list [fixed [lindex $slot 0]] [fixed [lindex $slot 1]] [lindex $slot 2] }]
        set regions [dict map {name box} $regions { lmap value $box { fixed $value } }]
        set geometry [dict create \
            variant $variant cell_area $cell_area \
            die [lmap value $die { fixed $value }] core [lmap value $core { fixed $value }] \
            width [fixed $width] base_height [fixed $height] reduced_height [fixed $reduced] least_height [fixed $least] \
            aspect [format %.3f $ratio] columns $columns bottoms $bottoms tops $top_of channels $channels \
            slots $placed regions $regions halo [list [expr {min($halo_x, $outer)}] $halo_y] halos $halos \
            strips [list [fixed $west] [fixed $east]] gap [fixed [expr {$pitch - $macro_width}]] \
            pin_top [fixed [expr {$pin_share * $reduced_die}]] \
            utilization [dict get $utilization $variant] region_budget $region_budget]
        return $geometry
    }

    # Placed density of each region in an open database: standard-cell area
    # (taps and buffers too) over the row area inside the region
    proc densities {geometry} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set result {}
        dict for {name box} [dict get $geometry regions] {
            lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
            set rows 0.0
            foreach row [$block getRows] {
                set bbox [$row getBBox]
                set w [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
                set h [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
                if {$w > 0 && $h > 0} { set rows [expr {$rows + double($w) * $h}] }
            }
            dict set result $name [list $rows 0.0]
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} continue
            set bbox [$inst getBBox]
            dict for {name box} [dict get $geometry regions] {
                lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
                set w [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
                set h [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
                if {$w > 0 && $h > 0} {
                    dict set result $name [list [lindex [dict get $result $name] 0] \
                        [expr {[lindex [dict get $result $name] 1] + double($w) * $h}]]
                }
            }
        }
        return [dict map {name areas} $result {
            lassign $areas rows cells
            list [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] [expr {$rows > 0 ? $cells / $rows : 0.0}]
        }]
    }
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    lassign $argv variant what
    set geometry [outline::compute $variant]
    switch -- $what {
        die_area { puts [dict get $geometry die] }
        core_area { puts [dict get $geometry core] }
        summary {
            foreach key {cell_area die core width base_height reduced_height least_height aspect strips gap channels pin_top} {
                puts [format "%-15s %s" $key [dict get $geometry $key]]
            }
            dict for {bank slot} [dict get $geometry slots] { puts [format "bank %d          %s" $bank $slot] }
        }
        default { error "usage: tclsh outline.tcl base|reduced die_area|core_area|summary" }
    }
}
