# Clock tree balance: every branch of core_clk to the sinks' mean arrival

# The tree builder balances the clock gates' branches against the register
# tree only coarsely. In run r20, at ss on placement parasitics, the gates of
# head buffers 10 and 11 were clocked 1.2 ns ahead of the others, so their
# 264 registers sat 0.9 ns before the mean, and a delay buffer of the
# builder put head buffer 8's registers 0.55 ns after it. Leaf buffers moved
# to their registers (flow/clock_buffers.tcl) can also end a long wire late.
# Hold repair then padded the merge tree's paths that those skews cut short,
# the setup-critical round trip of level-1 node 5 among them.
#
# Each pass measures the late arrival of every register and SRAM clock pin
# at the slow corner, walks the tree from the root and stops at the highest
# branch whose sinks lie within the window around the first pass's median. A branch that is early gets a
# delay cell ahead of its input; one that is late is hung on the net above
# its driver, which takes that buffer out of its path.

set ::clock_balance_window 0.25
set ::clock_balance_early 0.10
set ::clock_balance_late 0.15
set ::clock_balance_passes 10
set ::clock_balance_lift_passes 4

# Clock tree cells: buffers, inverters, delay cells and clock gates
proc tree_cell {inst} {
    regexp {__(clk)?inv_|__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal|__s?dlclkp_} [[$inst getMaster] getName]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[regexp {__s?dlclkp_} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        return $iterm
    }
    return ""
}

proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        return ""
    }
    return $arrival
}

# Sink arrivals below a net, and the tree cells that the net drives
proc collect_branch {net} {
    global branch_sinks branch_children
    set sinks {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            set output [clock_output $inst]
            if {$output eq ""} continue
            if {[clock_input $inst] ne $iterm} continue
            collect_branch [$output getNet]
            set name [$inst getName]
            lappend children $inst
            lappend sinks {*}$branch_sinks($name)
            continue
        }
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock] && [clock_output $inst] eq ""} continue
        set arrival [pin_arrival $iterm]
        if {$arrival ne ""} {
            lappend sinks $arrival
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver ne ""} {
        set branch_sinks($driver) $sinks
        set branch_children($driver) $children
    }
    return $sinks
}

proc mean {values} {
    expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

# Branches that start at a tree cell's input and need a delay or a lift
proc plan_branch {inst target actions_name} {
    global branch_sinks branch_children
    upvar $actions_name actions
    set name [$inst getName]
    set sinks $branch_sinks($name)
    if {![llength $sinks]} return
    set low [tcl::mathfunc::min {*}$sinks]
    set high [tcl::mathfunc::max {*}$sinks]
    set children $branch_children($name)
    if {$high - $low > $::clock_balance_window && [llength $children]} {
        foreach child $children {
            plan_branch $child $target actions
        }
        return
    }
    set shift [expr {$target - [mean $sinks]}]
    if {$shift > $::clock_balance_early && $high + $shift < $target + $::clock_balance_window} {
        lappend actions [list delay $inst $shift]
    } elseif {-$shift > $::clock_balance_late && $::clock_balance_pass <= $::clock_balance_lift_passes} {
        lappend actions [list lift $inst $shift]
    }
}

proc delay_cell {shift} {
    foreach {least cell} {
        0.75 sky130_fd_sc_hd__clkdlybuf4s50_2
        0.40 sky130_fd_sc_hd__clkdlybuf4s25_2
        0.25 sky130_fd_sc_hd__clkdlybuf4s18_1
    } {
        if {$shift >= $least} {
            return $cell
        }
    }
    return sky130_fd_sc_hd__clkbuf_2
}

proc delay_branch {inst shift} {
    set input [clock_input $inst]
    lassign [$inst getLocation] x y
    set number [incr ::clock_balance_cells]
    insert_buffer -net [[$input getNet] getName] \
        -load_pins [list "[$inst getName]/[[$input getMTerm] getName]"] \
        -buffer_cell [delay_cell $shift] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance_$number -net_name clock_balance_net
    [$input getNet] setSigType CLOCK
}

# Hang a late branch on the net above its driver
proc lift_branch {inst shift} {
    set input [clock_input $inst]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![tree_cell $driver] || [regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
        return 0
    }
    set upper [clock_input $driver]
    if {$upper eq "" || [[$upper getNet] getSigType] ne "CLOCK"} {
        return 0
    }
    # A lift must not overshoot: the driver's delay against the lateness
    set gain [expr {[pin_arrival $input] - [pin_arrival $upper]}]
    if {$gain > -$shift + $::clock_balance_window} {
        return 0
    }
    $input disconnect
    $input connect [$upper getNet]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        lappend ::clock_balance_unloaded $driver
    }
    return 1
}

# Drivers left without a load go once the pass is over
proc remove_unloaded {} {
    foreach driver $::clock_balance_unloaded {
        set output [clock_output $driver]
        set net [$output getNet]
        $output disconnect
        [clock_input $driver] disconnect
        odb::dbInst_destroy $driver
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    set ::clock_balance_unloaded {}
}

# The builder's own delay buffers hold the register tree back by 0.6 ns
# at ss to meet its estimate of the gates' branches. The passes below delay
# those branches themselves, so the builder's delay buffers go first.
set block [ord::get_db_block]
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_*_core_clk [$inst getName]]} continue
    set input [clock_input $inst]
    set output [clock_output $inst]
    if {$input eq "" || $output eq ""} continue
    set upper [$input getNet]
    set lower [$output getNet]
    foreach iterm [$lower getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $upper
        }
    }
    $output disconnect
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $lower
    incr bypassed
}
utl::info FLW 960 "$bypassed delay buffers of the tree builder bypassed"

set ::clock_balance_cells 0
set ::clock_balance_unloaded {}
set root [[$block findBTerm core_clk] getNet]
for {set pass 1} {$pass <= $::clock_balance_passes} {incr pass} {
    set ::clock_balance_pass $pass
    estimate_parasitics -placement
    array unset ::branch_sinks
    array unset ::branch_children
    set sinks [collect_branch $root]
    # The first pass's median is the target throughout, so that moving a
    # large branch does not move the target after it
    if {$pass == 1} {
        set target [lindex [lsort -real $sinks] [expr {[llength $sinks] / 2}]]
    }
    set low [tcl::mathfunc::min {*}$sinks]
    set high [tcl::mathfunc::max {*}$sinks]
    set actions {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
            plan_branch [$iterm getInst] $target actions
        }
    }
    utl::info FLW 961 [format "clock balance pass %d: %d sinks, mean %.3f, min %.3f, max %.3f ns at ss, target %.3f; %d branches to move" \
        $pass [llength $sinks] [mean $sinks] $low $high $target [llength $actions]]
    if {![llength $actions]} break
    set delayed 0
    set lifted 0
    # Delay cells go in ahead of the lifts: insert_buffer stops on the
    # parasitics of nets that odb has changed in the same pass (EST-0104)
    foreach action [lsort -index 0 $actions] {
        lassign $action kind inst shift
        if {$kind eq "delay"} {
            delay_branch $inst $shift
            incr delayed
        } else {
            incr lifted [lift_branch $inst $shift]
        }
    }
    remove_unloaded
    utl::info FLW 962 "clock balance pass $pass: $delayed delay cells, $lifted branches lifted"
    if {!$delayed && !$lifted} break
}
