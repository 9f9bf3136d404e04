# Repeaters and clock twins for the slew misses that driver sizing cannot
# mend, sourced by the ECO stage's first round (flow/eco.tcl with
# ECO_MODE=repeaters)
#
# After run r46's ECO round (driver sizing to 0.68 ns on extracted wires,
# flow/slew_sizing.tcl) the base kept 41 pins over the 0.75 ns limit at ss
# and the reduced outline 62: wires of 1.0 to 1.3 mm behind repeaters
# already at buf_16 (the route stage's repeaters, sized on global-route
# parasitics that read 10 to 35% below the extraction), multiplexers at
# mux2_8 into SRAM write data, and clock nets, which the sizing leaves
# alone (clknet_6_14__leaf_core_clk_regs: a clkbuf_16 driving 16 leaf
# buffers over 2.5 mm of route at 1.018 ns; the macro tree's
# clknet_1_1_0_core_clk at 0.785 ns).
#
# Here, on the extraction of the routed database:
# - a data net whose driver is at its largest drive strength gets a buf_16
#   halfway between the driver and the centre of its pins over the target
#   (a buf_4 beside the driver when they lie within 100 um of it), and
#   those pins move behind it;
# - a clock net gets a twin of its buffer, driven from the buffer's own
#   input net, beside the far half of its loads (the pins over the target,
#   or the half farther from the buffer when most of them are over), so
#   that the tree keeps its depth. A twin goes in only where the input net
#   has room (no pin over twin_room on the extraction, a driver that is a
#   clock buffer of drive 8 or 16, and a pin within twin_reach um of the
#   twin); only nets over the limit get one, and only leaf nets of the
#   register tree and nets of the macro tree. Clock nets over the limit
#   without a twin, and the twins' input nets, are routed again at twice
#   the spacing.
# The nets touched are routed again by the round, extracted, and the next
# round (sizing, setup and hold repair) times them on their extraction.
# Nets into macros' outputs and clock gates are left and counted.

source [file join [file dirname [info script]] slew_sizing.tcl]
source [file join [file dirname [info script]] eco_antenna.tcl]

namespace eval repeaters {
    variable buffer sky130_fd_sc_hd__buf_16
    variable index 0
}

# A new instance and net name that the block does not have yet
proc repeaters::fresh {prefix} {
    variable index
    set block [ord::get_db_block]
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
    }
    set name ${prefix}_$index
    incr index
    return $name
}

proc repeaters::centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $iterms]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc repeaters::location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Boxes of the macros (with a margin in um) and of the hard placement
# blockages, read once
proc repeaters::obstacles {margin_um} {
    variable obstacles
    if {[info exists obstacles]} {
        return $obstacles
    }
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu $margin_um]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $obstacles
}

proc repeaters::blocked {x y} {
    foreach box [obstacles 5] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# A legal free place for master as near halfway from (x0, y0) to (x1, y1)
# as the macros allow. A wire between them that takes no detour has the
# same length through any point of their bounding box; the points of that
# box on a 10 um grid are tried in order of the difference between their
# distances to both ends, plus any detour, and the first that lies clear of
# macros and has a free stretch of row nearby is taken; "" when none
proc repeaters::halfway {x0 y0 x1 y1 master} {
    set step [ord::microns_to_dbu 10]
    set margin [ord::microns_to_dbu 100]
    set total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set candidates {}
    for {set x [expr {min($x0, $x1) - $margin}]} {$x <= max($x0, $x1) + $margin} {incr x $step} {
        for {set y [expr {min($y0, $y1) - $margin}]} {$y <= max($y0, $y1) + $margin} {incr y $step} {
            set a [expr {abs($x - $x0) + abs($y - $y0)}]
            set b [expr {abs($x - $x1) + abs($y - $y1)}]
            lappend candidates [list [expr {abs($a - $b) + ($a + $b - $total)}] $x $y]
        }
    }
    set tried 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y
        if {[blocked $x $y]} continue
        set place [eco_antenna::free_place $x $y $master 2 50]
        if {$place ne ""} {
            return $place
        }
        if {[incr tried] >= 40} break
    }
    return ""
}

# The far half of a net's loads from its driver: split across the longer
# side of their spread at the median, and the side whose centre lies
# farther from the driver
proc repeaters::far_half {driver loads} {
    lassign [location $driver] dx dy
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [location $iterm] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach entry [lrange $keyed 0 [expr {$half - 1}]] { lappend low [lindex $entry 1] }
    foreach entry [lrange $keyed $half end] { lappend high [lindex $entry 1] }
    set best ""
    foreach side [list $low $high] {
        lassign [centre $side] cx cy
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$best eq "" || $distance > [lindex $best 0]} {
            set best [list $distance $side]
        }
    }
    return [lindex $best 1]
}

# Half the perimeter of the box round some pins and an optional point
proc repeaters::spread {iterms point} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $point]} {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Moves the pins in loads from their net to a new net driven by the output
# of inst; returns the new net
proc repeaters::hang {inst loads clock} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$inst getName]_net]
    if {$clock} {
        $net setSigType CLOCK
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

proc repeaters::place {inst place} {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Inserts repeaters and twins for the pins over target on the extracted
# wires; limit is the SDC's. Returns the nets whose pins changed, and
# writes sta's report of the pins to report.
proc repeaters::run {limit target twin_room twin_reach report} {
    variable buffer
    set block [ord::get_db_block]
    set db [ord::get_db]
    set found [slew_sizing::slews $target $limit $report]
    set pins [dict keys $found]
    set by_net [dict create]
    set worst [dict create]
    set left_macro 0
    foreach pin $pins {
        set iterm [slew_sizing::iterm $pin]
        if {$iterm eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
            incr left_macro
            continue
        }
        set name [[$iterm getNet] getName]
        if {[$iterm isOutputSignal]} {
            # A driver's own pin over the target stands for all its loads
            # (run r50's base: clkbuf_5_7_0's output alone at 0.753 ns)
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    dict lappend by_net $name $load
                }
            }
        } else {
            dict lappend by_net $name $iterm
        }
        set slew [dict get $found $pin]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    # Nets with a pin over the twins' room: a twin's input net must not be
    # one of them
    set crowded [dict create]
    foreach pin [dict keys [slew_sizing::slews $twin_room $limit $report.room]] {
        set iterm [slew_sizing::iterm $pin]
        if {$iterm ne "" && [$iterm getNet] ne "NULL"} {
            dict set crowded [[$iterm getNet] getName] 1
        }
    }
    set touched {}
    set repeated 0
    set twinned 0
    set left_gate 0
    set left_clock 0
    set left_upper 0
    set left_room 0
    set left_sized 0
    set left_place 0
    set spaced {}
    dict for {name over} $by_net {
        set over [lsort -unique $over]
        set net [$block findNet $name]
        set output [$net getFirstOutput]
        set driver [$output getInst]
        set master [$driver getMaster]
        if {[$master getType] ne "CORE"} {
            incr left_macro
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[$net getSigType] eq "CLOCK"} {
            # A twin moves the clock's arrival at many registers, so only
            # a net over the limit gets one (sta's report gives slews to
            # 10 ps: clkbuf_5_7_0's 0.753 ns in run r50 reads 0.75)
            if {[dict get $worst $name] < $limit} {
                incr left_clock
                continue
            }
            # Not on the register tree's upper levels, whose buffers each
            # feed a whole subtree: r50's first reduced round split
            # clknet_3_5_0_core_clk_regs and left its buffer driving
            # 0.70 pF; its leaf nets and the macro tree's nets take twins
            if {[string match *_core_clk_regs $name] && ![string match *__leaf_* $name]} {
                incr left_upper
                lappend spaced $net
                continue
            }
            # A twin of a clock buffer or inverter only
            set input [$driver findITerm A]
            if {![regexp {__clk(buf|inv)_|__(buf|inv)_} [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
                incr left_gate
                continue
            }
            set parent [$input getNet]
            set source [$parent getFirstOutput]
            if {[dict exists $crowded [$parent getName]]} {
                incr left_room
                utl::info FLW 991 [format "ECO: no twin for %s: its input net %s has a pin over %.2f ns" \
                    [$driver getName] [$parent getName] $twin_room]
                lappend spaced $net
                continue
            }
            # Run r50's first reduced round hung a twin 1,149 um away on a
            # net driven by a clkbuf_2 balance cell (2.46 ns of slew and
            # -1.97 ns of hold after it): the input net's driver must be a
            # clock buffer of drive 8 or 16
            if {$source eq "NULL" || ![regexp {__clk(buf|inv)_(8|16)$} [[[$source getInst] getMaster] getName]]} {
                incr left_room
                utl::info FLW 991 "ECO: no twin for [$driver getName]: its input net [$parent getName] has no clock buffer of drive 8 or 16 as driver"
                lappend spaced $net
                continue
            }
            set moved [expr {2 * [llength $over] > [llength $loads] ? [far_half $output $loads] : $over}]
            if {[llength $moved] == [llength $loads]} {
                set moved [far_half $output $loads]
            }
            # Beside the moved load nearest their centre, which stands on
            # a row. (Beside the moved load nearest a pin of the input net
            # other than the buffer's own, the twin of clkbuf_6_14 on run
            # r41's base stood 20 um from the buffer, where it would have
            # driven the same wire round bank 0.)
            lassign [centre $moved] cx cy
            set nearest ""
            foreach iterm $moved {
                lassign [location $iterm] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $x $y]
                }
            }
            set place [eco_antenna::free_place [lindex $nearest 1] [lindex $nearest 2] $master 4 200]
            if {$place eq ""} {
                incr left_place
                continue
            }
            # The input net grows by at most twin_reach um of wire
            set reach ""
            foreach iterm [$parent getITerms] {
                lassign [location $iterm] x y
                set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
                if {$reach eq "" || $distance < $reach} {
                    set reach $distance
                }
            }
            set kept {}
            foreach iterm $loads {
                if {$iterm ni $moved} {
                    lappend kept $iterm
                }
            }
            set whole [spread [list $output {*}$loads] {}]
            set near [spread [list $output {*}$kept] {}]
            set far [spread $moved [lrange $place 0 1]]
            if {$reach > [ord::microns_to_dbu $twin_reach]} {
                incr left_room
                utl::info FLW 991 [format "ECO: no twin for %s: %.0f um from its input net %s (at most %.0f), spread %.0f and %.0f um against %.0f" \
                    [$driver getName] [ord::dbu_to_microns $reach] [$parent getName] $twin_reach \
                    [ord::dbu_to_microns $near] [ord::dbu_to_microns $far] [ord::dbu_to_microns $whole]]
                lappend spaced $net
                continue
            }
            set twin [odb::dbInst_create $block $master [fresh eco_twin]]
            place $twin $place
            [$twin findITerm A] connect [$input getNet]
            set new [hang $twin $moved 1]
            lappend touched $net $new [$input getNet]
            lappend spaced [$input getNet]
            incr twinned
            utl::info FLW 992 [format "ECO: twin %s of %s on %s drives %d of its %d loads (worst %.3f ns) from %.0f um away" \
                [$twin getName] [$driver getName] $name [llength $moved] [llength $loads] [dict get $worst $name] \
                [ord::dbu_to_microns [expr {abs([lindex $place 0] - [lindex [$driver getLocation] 0]) + abs([lindex $place 1] - [lindex [$driver getLocation] 1])}]]]
            continue
        }
        if {[slew_sizing::larger $master] ne ""} {
            # The sizing after this round takes it
            incr left_sized
            continue
        }
        lassign [location $output] dx dy
        lassign [centre $over] cx cy
        if {abs($cx - $dx) + abs($cy - $dy) > [ord::microns_to_dbu 100]} {
            set repeater_master [$db findMaster $buffer]
            set place [halfway $dx $dy $cx $cy $repeater_master]
        } else {
            # Pins within 100 um of their driver, which is then a weak
            # cell at its only size (a222oi_1 in the merge nodes), go
            # behind a buf_4 beside it: a buf_16 halfway along 30 to 60 um
            # took three such nets from 0.65 to 1.2 and 1.35 ns, in a
            # repeaters round on run r50's base (its input alone
            # outweighs the wire)
            set repeater_master [$db findMaster sky130_fd_sc_hd__buf_4]
            set place [eco_antenna::free_place $dx $dy $repeater_master 2 50]
        }
        if {$place eq ""} {
            incr left_place
            continue
        }
        set repeater [odb::dbInst_create $block $repeater_master [fresh eco_repeater]]
        place $repeater $place
        [$repeater findITerm A] connect $net
        set new [hang $repeater $over 0]
        lappend touched $net $new
        incr repeated
        utl::info FLW 993 [format "ECO: repeater %s on %s (%s, %d loads) takes %d pins (worst %.3f ns), %.0f um from the driver and %.0f um from their centre" \
            [$repeater getName] $name [$master getName] [llength $loads] [llength $over] [dict get $worst $name] \
            [ord::dbu_to_microns [expr {abs([lindex $place 0] - $dx) + abs([lindex $place 1] - $dy)}]] \
            [ord::dbu_to_microns [expr {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy)}]]]
    }
    # Clock nets over the limit that take no twin, and the twins' input
    # nets, which grow, are routed again at twice the spacing on met2 to
    # met4: their slew is that of a clkbuf_16 driving the wire's
    # capacitance (clknet_5_30_0_core_clk_regs in run r50's base: 2,125 um,
    # all but 12 um on met3 and met4, 0.756 ns), much of which is coupling
    # to the neighbouring wires
    set spaced [lsort -unique $spaced]
    if {[llength $spaced]} {
        set rule [$block findNonDefaultRule clock_spacing]
        if {$rule eq "NULL"} {
            create_ndr -name clock_spacing -spacing {met2 *2 met3 *2 met4 *2}
            set rule [$block findNonDefaultRule clock_spacing]
        }
        foreach net $spaced {
            $net setNonDefaultRule $rule
            lappend touched $net
            utl::info FLW 995 "ECO: [$net getName] routed again at twice the spacing"
        }
    }
    utl::info FLW 994 "ECO: [llength $pins] pins over [format %.2f $target] ns on [dict size $by_net] nets; $repeated repeaters, $twinned clock twins; left: $left_sized for the sizing, $left_clock clock nets under the limit, $left_upper upper nets of the register tree, $left_gate behind clock gates, $left_room twins without room on their input net, $left_place without a free place, $left_macro at a port or macro"
    return [lsort -unique $touched]
}
