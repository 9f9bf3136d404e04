# Antenna diodes for the nets that the ECO round's route leaves over an
# antenna ratio, sourced by flow/eco.tcl once the round's database is
# written
#
# The round routes again the nets of every resized or moved cell, and those
# routes can break an antenna ratio that the route stage had met: r41's
# base kept 2 antenna nets after its round with the slew sizing (run r46),
# where sign-off had found none before. In the round's session
# repair_antennas is the route stage's wrapper (flow/global_route.tcl),
# which also repairs slew and timing on global-route parasitics, and it
# judged the global routes (95 violations where the extracted layout had
# 2). So each violating gate pin named by check_antennas gets
# sky130_fd_sc_hd__diode_2 cells, as many as its ratio asks for and at
# most 8 a pass, at the nearest free places to the pin, within four rows
# and 80 sites, and only those nets are routed again.

source [file join [file dirname [info script]] free_sites.tcl]
namespace eval eco_antenna {}

# Violating pins of a check_antennas report as {net pin diodes} lists, pin
# in the database's escaped form, diodes the number that its worst ratio
# asks for (diode_count)
proc eco_antenna::violations {file} {
    set report [open $file]
    set found [dict create]
    set net ""
    set pin ""
    set ratio ""
    foreach line [split [read $report] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
            set ratio ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            set ratio ""
        } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$net eq "" || $pin eq "" || $ratio eq ""
                || ![regexp {Required ratio:\s+([0-9.]+)} $line -> required]} {
                close $report
                error "antenna report: a violation that names no net, pin or ratios: $line"
            }
            set key [list $net $pin]
            set count [diode_count $ratio $required]
            if {![dict exists $found $key] || [dict get $found $key] < $count} {
                dict set found $key $count
            }
        }
    }
    close $report
    set result {}
    dict for {key excess} $found {
        lappend result [list {*}$key $excess]
    }
    return $result
}

# Diodes for a ratio over its required ratio. With diffusion of d um2 on a
# net, the kit's side-area ratio that a metal layer may reach is 400 up to
# 0.0125 um2, then rises to 2,609 at 0.0225 and by 400 for each um2 beyond;
# a diode_2 has 0.4347 um2. The diffusion already there follows from the
# required ratio, and one diode more than the rest ask for is added. Run
# r46's base kept g_bank[5].u_bank_ram/net10249 at a met3 ratio of 5084.86
# against 2947.76 after two single diodes (this gives 14). The new route of
# a net also changes its ratio: on r44's reduced layout one diode a net,
# routed again, closed all 7 nets, bank 5's addr1[0] among them (8024.13
# against 4869.08, for which this gives 20).
proc eco_antenna::diode_count {ratio required} {
    set have [expr {$required > 400 ? ($required - 2609.0) / 400.0 + 0.0225 : 0.0}]
    set need [expr {$ratio > 2609 ? ($ratio - 2609.0) / 400.0 + 0.0225 : 0.0225}]
    return [expr {max(1, 1 + int(ceil(($need - $have) / 0.4347)))}]
}

# The nearest free place for a cell of a master to a point, in rows of
# the master's site: {x y orient}, or "" within rows_each_way rows of the
# point and max_sites sites each way
proc eco_antenna::free_place {x y master rows_each_way max_sites} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    set best ""
    foreach row [$block getRows] {
        if {[[$row getSite] getName] ne [[$master getSite] getName]} continue
        set rbox [$row getBBox]
        set height [[$row getSite] getHeight]
        set ry [$rbox yMin]
        if {abs($ry - $y) > ($rows_each_way + 1) * $height} continue
        if {$x < [$rbox xMin] - $max_sites * [[$row getSite] getWidth]
            || $x > [$rbox xMax] + $max_sites * [[$row getSite] getWidth]} continue
        set site [[$row getSite] getWidth]
        set taken {}
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {[$obox yMax] <= $ry || [$obox yMin] >= $ry + $height} continue
            lappend taken [list [$obox xMin] [$obox xMax]]
        }
        # The macros' halos are hard placement blockages across the rows
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set obox [$blockage getBBox]
            if {[$obox yMax] <= $ry || [$obox yMin] >= $ry + $height} continue
            lappend taken [list [$obox xMin] [$obox xMax]]
        }
        set origin [$rbox xMin]
        set start [expr {$origin + (($x - $origin) / $site) * $site}]
        set dx [free_sites::nearest $taken $start $width [$rbox xMin] [$rbox xMax] $site 0 $max_sites]
        if {$dx ne ""} {
            set cost [expr {abs($start + $dx - $x) + abs($ry - $y)}]
            if {$best eq "" || $cost < [lindex $best 3]} {
                set best [list [expr {$start + $dx}] $ry [$row getOrient] $cost]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [lrange $best 0 2]
}

# Places the diodes and returns the nets that got one
proc eco_antenna::place_diodes {pairs} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    if {$master eq "NULL"} {
        error "antenna diodes: no sky130_fd_sc_hd__diode_2"
    }
    set nets [dict create]
    set index 0
    foreach pair $pairs {
        lassign $pair net_name pin wanted
        set net [$block findNet $net_name]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "antenna diodes: no net $net_name or no cell for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            error "antenna diodes: no pin $pin"
        }
        # The pin's own place, which for a macro lies on its edge
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set count [expr {min($wanted, 8)}]
        for {set n 0} {$n < $count} {incr n} {
            set place [free_place $px $py $master 4 80]
            if {$place eq ""} {
                utl::warn FLW 985 "antenna diodes: no free place near $pin"
                break
            }
            lassign $place x y orient
            while {[$block findInst ANTENNA_ECO_$index] ne "NULL"} {
                incr index
            }
            set diode [odb::dbInst_create $block $master ANTENNA_ECO_$index]
            $diode setOrient $orient
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            dict set nets $net_name $net
            utl::info FLW 986 [format "antenna diode ANTENNA_ECO_%d (%d of %d) on %s beside %s (%.2f um away)" \
                $index [expr {$n + 1}] $count $net_name $pin [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]]
        }
    }
    return [dict values $nets]
}

# The detailed placer keeps its own picture of the rows from its last run
# in the session, so the diodes are legalized with every other cell locked
# before fill goes in: without this, the fill of run r46's base went over
# its first diode (sign-off's placement check failed on 3 overlaps)
proc eco_antenna::legalize {} {
    set block [ord::get_db_block]
    set kept {}
    foreach inst [$block getInsts] {
        if {[string match ANTENNA_ECO_* [$inst getName]]} continue
        lappend kept [list $inst [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] ne "NONE"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $kept {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement
}
