# Driver sizing for slew on extracted parasitics, sourced by the ECO round
# (flow/eco.tcl)
#
# The route stage repairs slew on global-route parasitics, whose
# capacitance read 10 to 35% below sign-off's extraction on the nets behind
# the misses of run r39's routed base. Run r45's base kept 68 pins over the
# 0.75 ns limit at ss, most of them just over it: drivers that one more
# drive strength brings under the limit on the same wire (bank 6's write
# data din0[20] from a mux2_2 551 um away read 1.439 ns; a mux2_4 there
# reads 0.67 ns on the same extraction). A driver goes one drive strength up
# a pass, on the extracted wires; its nets are then routed again by the
# round. Run r28 sized drivers the same way after the round's repairs, in a
# route whose channels overflowed, and the rerouted nets came back longer;
# here the sizing goes first, so that the round's setup and hold repair see
# it.
#
# Not sized: clock nets (the tree's buffers are sized by the tree stage,
# and a new size moves the clock's arrival), macros' pins, and drivers
# already at their cell's largest drive strength (repeaters at buf_16 on
# wires of 1 mm and more); those are counted in the log.

namespace eval slew_sizing {
    # Cells that the flow does not use
    variable dont_use {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1}
}

# The next drive strength of a master, or "" at the largest
proc slew_sizing::larger {master} {
    variable dont_use
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
        return ""
    }
    set db [ord::get_db]
    for {set next [expr {$size + 1}]} {$next <= 16} {incr next} {
        set name ${family}_$next
        if {$name in $dont_use} continue
        set candidate [$db findMaster $name]
        if {$candidate ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

# Pins over a slew target at any loaded corner, from sta's own report
# (written to file), each with its worst slew in ns; limit is the SDC's,
# which is set again after the report
proc slew_sizing::slews {target limit file} {
    set_max_transition $target [current_design]
    report_check_types -max_slew -violators > $file
    set_max_transition $limit [current_design]
    set report [open $file]
    set found [dict create]
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
            if {![dict exists $found $pin] || [dict get $found $pin] < $slew} {
                dict set found $pin $slew
            }
        }
    }
    close $report
    return $found
}

proc slew_sizing::violators {target limit file} {
    return [lsort [dict keys [slews $target $limit $file]]]
}

# The database's pin for a name in sta's report
proc slew_sizing::iterm {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    if {$slash < 0} {
        return ""
    }
    # The database escapes the brackets of hierarchical names, and in the
    # reduced outline, read from the frozen netlist, the hierarchy's
    # slashes too
    set name [string range $pin 0 [expr {$slash - 1}]]
    set brackets [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $brackets [string map {/ \\/} $brackets] $name] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} break
    }
    if {$inst eq "NULL"} {
        error "slew sizing: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "slew sizing: no pin $pin"
    }
    return $iterm
}

# The driving instance of a pin's net, "" for a port or a macro
proc slew_sizing::driver {pin} {
    set iterm [iterm $pin]
    if {$iterm eq ""} {
        return ""
    }
    if {[$iterm getNet] eq "NULL"} {
        error "slew sizing: no net on pin $pin"
    }
    set net [$iterm getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return ""
    }
    return [list $net [$output getInst]]
}

# Sizes drivers one step a pass, at most passes times, and writes sta's
# report of each pass to report; returns the number of cells sized. limit
# is the SDC's, which is set again after each report.
proc slew_sizing::run {sdc_limit target passes report} {
    set sized [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set pins [violators $target $sdc_limit $report]
        set drivers [dict create]
        set clock 0
        set macro 0
        set largest 0
        foreach pin $pins {
            set found [driver $pin]
            if {$found eq ""} {
                incr macro
                continue
            }
            lassign $found net inst
            dict set drivers [$inst getName] [list $net $inst]
        }
        set count 0
        dict for {name found} $drivers {
            lassign $found net inst
            set master [$inst getMaster]
            if {[$net getSigType] eq "CLOCK"} {
                incr clock
                continue
            }
            if {[$master getType] ne "CORE"} {
                incr macro
                continue
            }
            set next [larger $master]
            if {$next eq ""} {
                incr largest
                continue
            }
            $inst swapMaster $next
            dict set sized $name [$next getName]
            incr count
        }
        utl::info FLW 980 [format "slew sizing pass %d: %d pins over %.2f ns, %d drivers sized up; left: %d on clock nets, %d at a port or macro, %d at their largest size" \
            $pass [llength $pins] $target $count $clock $macro $largest]
        if {$count == 0} break
    }
    set left [llength [violators $sdc_limit $sdc_limit $report]]
    utl::info FLW 981 "slew sizing: [dict size $sized] cells sized, $left pins left over the [format %.2f $sdc_limit] ns limit on the extracted wires"
    return [dict size $sized]
}
