# Route guides kept across an ECO round's incremental global route
#
# A net that an ECO round routes again (its driver resized, a diode added,
# its loads split by a repeater) loses its wire, and the incremental
# global route gives it new guides on a grid whose capacity every other
# wire already holds. In run r54's reduced outline, bank_read_data[136]
# (520 um between its pins, 575 um of route and 869 um of guides in the
# router's database) took four antenna diodes in the first round's
# antenna pass, and the incremental route of that pass gave it 3,450 um of
# guides; its new wire of 2,741 um read 2.187 ns of slew at sign-off, the
# worst pin of the outline. net12350 went from 1,050 to 2,863 um the same
# way when the timing round resized its driver. Nets that the round did
# not touch kept their wires and guides (run r54's first round: guides of
# 39,590 untouched nets unchanged).
#
# So the guides of every net are kept at the start of a round, and a net
# routed again takes the part of its old guides (or, for a net that a
# repeater or twin split off, of the guides of the net it came from) that
# joins its present pins, as long as each pin lies within reach of them;
# a pin off the old guides, such as a repeater legalized beside the route,
# is joined by a short bridge on met1 and met2. A net for which that fails,
# or whose incremental route promises the lower wire RC, keeps the guides
# of the incremental route.

namespace eval guides {
    # net name -> list of {layer via_layer xMin yMin xMax yMax term}
    variable kept [dict create]
    # name of a net split off in the round -> name of the net it came from
    variable origin [dict create]
}

proc guides::record {net} {
    set list {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend list [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    return $list
}

# Keeps the present guides of nets
proc guides::keep {nets} {
    variable kept
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list [record $net]
        if {[llength $list]} {
            dict set kept [$net getName] $list
        }
    }
}

# Marks net new as split off from net old (repeaters and twins)
proc guides::split_from {new old} {
    variable origin
    dict set origin [$new getName] [$old getName]
}

# The gcell index of a coordinate on a grid's sorted lines
proc guides::cell {lines value} {
    return [lsearch -sorted -integer -bisect $lines $value]
}

# Gives each net in nets the part of its kept guides that joins its pins.
# reach: how many gcells a pin may stand off those guides. Returns
# {restored fallback lower}: how many nets took kept guides, how many kept
# the incremental route's for want of kept guides that reach their pins,
# and how many kept the incremental route's for its lower wire RC.
proc guides::restore {nets reach} {
    variable kept
    variable origin
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set nx [llength $xs]
    set ny [llength $ys]
    set level [dict create]
    set name_of [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set level [$layer getName] [$layer getRoutingLevel]
            dict set name_of [$layer getRoutingLevel] [$layer getName]
        }
    }
    # Resistance per unit length of each layer's wire at its least width
    set ohms [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set width [$layer getWidth]
            dict set ohms [$layer getRoutingLevel] [expr {$width > 0 ? [$layer getResistance] / double($width) : 0.0}]
        }
    }
    set restored 0
    set fallback 0
    set lower 0
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        # Clock nets keep the incremental route's guides, as in run r54,
        # whose base passed sign-off: the round routes them again at twice
        # the spacing or with a twin on them, on the clock's layers, met3
        # and met4 (flow/global_route.tcl). In run r57's base, where they
        # too could take kept guides, the macro tree's clknet_0_core_clk
        # (a twin 900 um off its route) came out with 979 um of met1 where
        # r54 had 518 um on met4 and 743 um on met3, and the twin's input
        # read 0.7505 ns at sign-off against 0.681 ns in r54.
        if {[$net getSigType] eq "CLOCK"} {
            incr fallback
            continue
        }
        set name [$net getName]
        set source ""
        if {[dict exists $kept $name]} {
            set source [dict get $kept $name]
        } elseif {[dict exists $origin $name] && [dict exists $kept [dict get $origin $name]]} {
            set source [dict get $kept [dict get $origin $name]]
        }
        if {$source eq ""} {
            incr fallback
            continue
        }
        # The kept guides as a graph on gcells: consecutive cells of a
        # guide on its layer, and cells of adjacent layers at one place
        set nodes [dict create]
        set edges [dict create]
        set terms [dict create]
        foreach record $source {
            lassign $record layer via x0 y0 x1 y1 term
            set l [dict get $level $layer]
            set i0 [cell $xs $x0]
            set i1 [cell $xs [expr {$x1 - 1}]]
            set j0 [cell $ys $y0]
            set j1 [cell $ys [expr {$y1 - 1}]]
            for {set i $i0} {$i <= $i1} {incr i} {
                for {set j $j0} {$j <= $j1} {incr j} {
                    dict set nodes $l,$i,$j 1
                    if {$i > $i0} { dict lappend edges $l,$i,$j $l,[expr {$i - 1}],$j; dict lappend edges $l,[expr {$i - 1}],$j $l,$i,$j }
                    if {$j > $j0} { dict lappend edges $l,$i,$j $l,$i,[expr {$j - 1}]; dict lappend edges $l,$i,[expr {$j - 1}] $l,$i,$j }
                    if {$via ne "" && $via ne $layer} {
                        dict set nodes [dict get $level $via],$i,$j 1
                    }
                    if {$term} { dict set terms $l,$i,$j 1 }
                }
            }
        }
        # The net's present pins by gcell
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [cell $xs [expr {([$box xMin] + [$box xMax]) / 2}]] [cell $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pins [list [cell $xs [expr {([$box xMin] + [$box xMax]) / 2}]] [cell $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        set pins [lsort -unique $pins]
        if {![llength $pins]} {
            incr fallback
            continue
        }
        # A pin off the kept guides is joined to the nearest of their cells
        # by met1 along its row and met2 along that cell's column, with a
        # stack of every layer at the pin, the corner and the far cell
        set cells [dict create]
        foreach node [dict keys $nodes] {
            lassign [split $node ,] l i j
            dict set cells $i,$j 1
        }
        set ok 1
        foreach pin $pins {
            lassign $pin pi pj
            if {[dict exists $cells $pi,$pj]} continue
            set best ""
            foreach place [dict keys $cells] {
                lassign [split $place ,] i j
                set d [expr {abs($i - $pi) + abs($j - $pj)}]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d $i $j]
                }
            }
            if {$best eq "" || [lindex $best 0] > $reach} {
                set ok 0
                break
            }
            lassign $best d ti tj
            set path {}
            set step [expr {$ti > $pi ? 1 : -1}]
            for {set i $pi} {1} {incr i $step} {
                lappend path 2,$i,$pj
                if {$i == $ti} break
            }
            set step [expr {$tj > $pj ? 1 : -1}]
            for {set j $pj} {1} {incr j $step} {
                lappend path 3,$ti,$j
                if {$j == $tj} break
            }
            foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
                if {[lindex [split $a ,] 0] != [lindex [split $b ,] 0]} continue
                dict set nodes $a 1
                dict set nodes $b 1
                dict lappend edges $a $b
                dict lappend edges $b $a
            }
            foreach place [list $pi,$pj $ti,$pj $ti,$tj] {
                for {set l 1} {$l <= 5} {incr l} {
                    dict set nodes $l,$place 1
                }
            }
            dict set terms 1,$pi,$pj 1
            dict set cells $pi,$pj 1
        }
        if {!$ok} {
            incr fallback
            continue
        }
        # Cells of adjacent layers at one place, and neighbouring cells of
        # one layer in its direction, are joined
        foreach node [dict keys $nodes] {
            lassign [split $node ,] l i j
            set up [expr {$l + 1}],$i,$j
            set along [expr {$l % 2 == 0 ? "$l,[expr {$i + 1}],$j" : "$l,$i,[expr {$j + 1}]"}]
            foreach other [list $up $along] {
                if {[dict exists $nodes $other]} {
                    dict lappend edges $node $other
                    dict lappend edges $other $node
                }
            }
        }
        set at [dict create]
        foreach node [dict keys $nodes] {
            lassign [split $node ,] l i j
            if {[dict exists $terms $node]} {
                set at [dict replace $at $i,$j [linsert [expr {[dict exists $at $i,$j] ? [dict get $at $i,$j] : {}}] 0 $node]]
            } else {
                dict lappend at $i,$j $node
            }
        }
        # Breadth-first from the first pin (its pin guide where it has
        # one); the paths back from every other pin, to its pin guide
        # where reached, form the part of the guides that is kept
        set first [lindex [dict get $at [join [lindex $pins 0] ,]] 0]
        set parent [dict create $first ""]
        set queue [list $first]
        set head 0
        while {$head < [llength $queue]} {
            set node [lindex $queue $head]
            incr head
            if {![dict exists $edges $node]} continue
            foreach next [dict get $edges $node] {
                if {![dict exists $parent $next]} {
                    dict set parent $next $node
                    lappend queue $next
                }
            }
        }
        set used [dict create $first 1]
        set links [dict create]
        foreach pin [lrange $pins 1 end] {
            set reached ""
            foreach node [dict get $at [join $pin ,]] {
                if {[dict exists $parent $node]} {
                    set reached $node
                    break
                }
            }
            if {$reached eq ""} {
                set ok 0
                break
            }
            dict set used $reached 1
            while {[dict get $parent $reached] ne ""} {
                set up [dict get $parent $reached]
                dict set links [lsort [list $reached $up]] 1
                dict set used $up 1
                set reached $up
            }
        }
        if {!$ok} {
            incr fallback
            continue
        }
        # Back to boxes: runs of links on one layer, one cell for a change
        # of layer, one cell for a pin
        set runs [dict create]
        set boxes {}
        foreach link [dict keys $links] {
            lassign $link a b
            lassign [split $a ,] la ia ja
            lassign [split $b ,] lb ib jb
            if {$la != $lb} {
                set low [expr {min($la, $lb)}]
                lappend boxes [list $low [expr {$low + 1}] $ia $ja $ia $ja 0]
            } elseif {$ja == $jb} {
                dict lappend runs h,$la,$ja [list [expr {min($ia, $ib)}] [expr {max($ia, $ib)}]]
            } else {
                dict lappend runs v,$la,$ia [list [expr {min($ja, $jb)}] [expr {max($ja, $jb)}]]
            }
        }
        dict for {key spans} $runs {
            lassign [split $key ,] direction l k
            set spans [lsort -integer -index 0 $spans]
            set current ""
            foreach span [concat $spans {{end end}}] {
                lassign $span s e
                if {$current ne "" && $s ne "end" && $s <= [lindex $current 1]} {
                    lset current 1 [expr {max([lindex $current 1], $e)}]
                    continue
                }
                if {$current ne ""} {
                    lassign $current cs ce
                    if {$direction eq "h"} {
                        lappend boxes [list $l $l $cs $k $ce $k 0]
                    } else {
                        lappend boxes [list $l $l $k $cs $k $ce 0]
                    }
                }
                set current $span
            }
        }
        foreach node [dict keys $used] {
            if {[dict exists $terms $node]} {
                lassign [split $node ,] l i j
                lappend boxes [list $l [expr {$l == 1 ? 2 : $l}] $i $j $i $j 1]
            }
        }
        if {![llength $boxes]} {
            incr fallback
            continue
        }
        # The kept guides only where their wire's RC, as resistance times
        # length above the pins' li1, is no higher than that of the
        # incremental route's: run
        # r56 kept a net's old detour (eco_repeater_5_net, 2,220 um routed
        # for 293 um between its pins) and an SRAM write-data net's 958 um
        # of met1 (0.89 ns at din0[11] of bank 6), where a new route
        # would have been shorter or higher
        set kept_r 0.0
        set kept_l 0.0
        foreach box $boxes {
            lassign $box l v i0 j0 i1 j1 term
            if {$l == 1} continue
            set length [expr {([lindex $xs [expr {min($i1 + 1, $nx - 1)}]] - [lindex $xs $i0]) + ([lindex $ys [expr {min($j1 + 1, $ny - 1)}]] - [lindex $ys $j0])}]
            set kept_r [expr {$kept_r + $length * [dict get $ohms $l]}]
            set kept_l [expr {$kept_l + $length}]
        }
        set new_r 0.0
        set new_l 0.0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] == 1} continue
            set box [$guide getBox]
            set length [expr {[$box dx] + [$box dy]}]
            set new_r [expr {$new_r + $length * [dict get $ohms [[$guide getLayer] getRoutingLevel]]}]
            set new_l [expr {$new_l + $length}]
        }
        if {$new_l > 0 && $new_r * $new_l < $kept_r * $kept_l} {
            incr lower
            continue
        }
        $net clearGuides
        foreach box $boxes {
            lassign $box l v i0 j0 i1 j1 term
            set x1 [expr {$i1 + 1 < $nx ? [lindex $xs [expr {$i1 + 1}]] : [[$block getDieArea] xMax]}]
            set y1 [expr {$j1 + 1 < $ny ? [lindex $ys [expr {$j1 + 1}]] : [[$block getDieArea] yMax]}]
            set rect [odb::new_Rect [lindex $xs $i0] [lindex $ys $j0] $x1 $y1]
            set guide [odb::dbGuide_create $net [$tech findLayer [dict get $name_of $l]] \
                [$tech findLayer [dict get $name_of $v]] $rect 0]
            if {$term} {
                $guide setIsConnectedToTerm 1
            }
        }
        incr restored
    }
    return [list $restored $fallback $lower]
}
