# Clock tree buffers at the centre of what they drive

# The tree builder places its buffers at the branch points of an H-tree,
# which need not lie near the sinks below them. Two cases seen on the base:
#
# * Under each head-buffer clock gate the registers of ports 10 and 11 lie
#   in two groups on either side of a macro, and leaf buffers sat up to
#   700 um from every register they drove (runs r16, r18). The global router
#   keeps the clock layers (met3 and met4) only for clock nets that drive
#   buffers and routes leaf nets with the signals, so those nets ran up to
#   1.3 mm on met1 and gave up to 1.25 ns of clock slew at the typical
#   corner against 150 ps.
# * A level-6 buffer of the register tree stood in the gap east of the
#   centre column and drove leaf buffers 1 mm away in the west column: 4.2
#   mm of wire, 0.88 pF, 1.28 ns of slew at ss and 1.25 ns of delay in the
#   leaf buffers below it, which clocked u_root's registers 1.4 ns after the
#   registers' mean arrival (run r19).
#
# Each leaf buffer, and then each buffer that drives leaf buffers only, is
# moved to the centre of the pins it drives when it stands more than 40 um
# from it, so that the long wire is on the net above it with one load. The
# levels above keep the builder's places, which set its balance.
# The builder's dummy loads (cells with no output net) move with their
# buffer. Detailed placement legalizes the moved cells afterwards.

# A dummy load of the tree builder: a cell whose outputs drive nothing
proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# A leaf buffer drives registers, clock gates and dummy loads only
proc leaf_buffer {inst} {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || !([$master isSequential] || [dummy_load [$load getInst]])} {
                return 0
            }
        }
    }
    return 1
}

# The buffer and loads of a clock net that a clock buffer drives, for leaf
# nets (level 0) or nets that drive leaf buffers (level 1): a list of the
# buffer, its loads as {iterm x y} and its dummy loads, or "" for any other
# net
proc clock_net_loads {net level} {
    if {[$net getSigType] ne "CLOCK"} {
        return ""
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq ""} {
        return ""
    }
    set buffer [$driver getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} {
        return ""
    }
    set loads {}
    set dummies {}
    foreach sink $sinks {
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return ""
        }
        if {![$master isSequential] && [dummy_load $inst]} {
            lappend dummies $inst
            continue
        }
        if {$level == 0 ? ![$master isSequential] : ![leaf_buffer $inst]} {
            return ""
        }
        lassign [$sink getAvgXY] found x y
        lappend loads [list $sink $x $y]
    }
    return [list $buffer $loads $dummies]
}

proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    return $boxes
}

# One pass over the clock nets, for leaf nets (level 0) or the nets that
# drive leaf buffers (level 1); returns the number of buffers moved
proc centre_clock_buffers {limit_um level} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set core [$block getCoreArea]
    set macros [macro_boxes]
    set moved 0
    foreach net [$block getNets] {
        set found [clock_net_loads $net $level]
        if {$found eq ""} continue
        lassign $found buffer load_list dummies
        set loads [llength $load_list]
        if {$loads < 2} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach load $load_list {
            lassign $load sink x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {int($sum_x / $loads)}]
        set y [expr {int($sum_y / $loads)}]
        set box [$buffer getBBox]
        set buffer_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set buffer_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($buffer_x - $x) + abs($buffer_y - $y) <= $limit} continue
        # The centre must lie in the core and off the macros
        set free [expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}]
        foreach macro $macros {
            if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
                set free 0
            }
        }
        if {!$free} {
            utl::info FLW 951 "[$buffer getName] stays: the centre of its $loads loads lies on a macro or outside the core"
            continue
        }
        set distance [ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
        set dx [expr {$x - $buffer_x}]
        set dy [expr {$y - $buffer_y}]
        foreach inst [concat [list $buffer] $dummies] {
            lassign [$inst getLocation] inst_x inst_y
            $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
            $inst setPlacementStatus PLACED
        }
        incr moved
        utl::info FLW 952 "[$buffer getName] moved [format %.0f $distance] um to the centre of its $loads loads"
    }
    return $moved
}

# A buffer whose loads lie in two groups on either side of a macro gets a
# twin for the far group, so that each buffer can stand at the centre of its
# own group. Left as one net, the centre lies on the macro, the buffer stays
# where the builder put it and one of the groups ends a long leaf wire: port
# 10's head-buffer gates gave 402 ps of clock slew at tt on 76 pins (run
# r35), and level-1 buffers of the reduced outline 265 ps (run r33).
# Returns the number of buffers added.
proc split_clock_buffers {gap_um level} {
    set block [ord::get_db_block]
    set gap [ord::microns_to_dbu $gap_um]
    set macros [macro_boxes]
    set added 0
    foreach net [$block getNets] {
        set found [clock_net_loads $net $level]
        if {$found eq ""} continue
        lassign $found buffer loads dummies
        if {[llength $loads] < 4} continue
        set driver [$buffer getFirstOutput]

        # The widest empty band across the loads, in x or in y, must hold a
        # macro edge to edge
        set best 0
        foreach axis {1 2} {
            set sorted [lsort -integer -index $axis $loads]
            for {set i 1} {$i < [llength $sorted]} {incr i} {
                set low [lindex $sorted [expr {$i - 1}] $axis]
                set high [lindex $sorted $i $axis]
                if {$high - $low > $best} {
                    set best [expr {$high - $low}]
                    set cut [list $axis $low $high $i $sorted]
                }
            }
        }
        if {$best < $gap} continue
        lassign $cut axis low high index sorted
        set spanned 0
        foreach macro $macros {
            if {$axis == 1} {
                set spanned [expr {$spanned || ([$macro xMin] >= $low && [$macro xMax] <= $high)}]
            } else {
                set spanned [expr {$spanned || ([$macro yMin] >= $low && [$macro yMax] <= $high)}]
            }
        }
        if {!$spanned} continue

        # The twin takes the group farther from the buffer
        set near [lrange $sorted 0 [expr {$index - 1}]]
        set far [lrange $sorted $index end]
        lassign [$driver getAvgXY] found driver_x driver_y
        set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
        if {abs($driver_position - $high) < abs($driver_position - $low)} {
            lassign [list $far $near] near far
        }
        set input ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} continue
        # The twin hangs on the buffer's input net, which must be driven by a
        # clock buffer. Beside a clock gate's output, which a weak cell drives,
        # the twin's wire made that branch 2.8 ns late and the balance passes
        # then ran the whole tree to a mean of 6.5 ns (run r36).
        set feeder [$input getFirstOutput]
        if {$feeder eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$feeder getInst] getMaster] getName]]} continue
        set name [$buffer getName]_far
        set twin [odb::dbInst_create $block [$buffer getMaster] $name]
        set twin_net [odb::dbNet_create $block [$net getName]_far]
        $twin_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $twin_net setNonDefaultRule [$net getNonDefaultRule]
        }
        foreach iterm [$twin getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $twin_net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach load $far {
            lassign $load sink x y
            $sink disconnect
            $sink connect $twin_net
            incr sum_x $x
            incr sum_y $y
        }
        $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $twin setPlacementStatus PLACED
        incr added
        utl::info FLW 954 "[$buffer getName]: [llength $far] of [llength $loads] loads across a macro go to a twin buffer"
    }
    return $added
}

set total 0
foreach level {0 1} {
    set added [split_clock_buffers 200 $level]
    utl::info FLW 955 "level $level: $added clock buffers split across a macro"
    incr total [centre_clock_buffers 40 $level]
}
utl::info FLW 953 "$total clock buffers moved to the centre of their loads"
