# Removal checks on asynchronous set and reset pins

# The flow's repairs left the removal check of the reset synchronizer's
# flops, whose reset pins core_rst_n reaches directly, at -0.67 ns in the
# shift mode at ss (run r19), although the flow's SDC shows it. A delay cell goes
# in ahead of every reset or set pin whose removal slack is under the
# margin, one cell a round, all such pins of one net behind the same cell.

# One delay cell between a net and some of its load pins, beside the first
# of them; odb calls, since insert_buffer stopped with a segmentation fault
# on the routed database (run r19f)
proc delay_ahead_of {pins round} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
    set iterms {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lappend iterms $iterm
    }
    set net [[lindex $iterms 0] getNet]
    set index 1
    while {[$block findInst "removal_delay_$index"] ne "NULL"} {
        incr index
    }
    set cell [odb::dbInst_create $block $master "removal_delay_$index"]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "removal_delay_net_$index"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed
}

# One delay cell between a net and its driver, so that the load pins keep
# their net. The ECO stage uses it: a reset pin moved to a new net there
# lost its access point for the router (DRT-1231 on u_config's
# watermark[62] in runs r21 and r23).
proc delay_whole_net {pins round} {
    set block [ord::get_db_block]
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error FLW 973 "removal: net [$net getName] has no driving cell"
    }
    set index 1
    while {[$block findInst "removal_delay_$index"] ne "NULL"} {
        incr index
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
    set cell [odb::dbInst_create $block $master "removal_delay_$index"]
    lassign [$driver getAvgXY] found x y
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    set early [odb::dbNet_create $block "removal_delay_net_$index"]
    $driver disconnect
    $driver connect $early
    [$cell findITerm A] connect $early
    # The delay cell drives only a buf_8, which drives the net: in run
    # r50's base round a delay cell alone drove 18 reset pins at 1.618 ns
    # of slew, and the delay cell has no larger size for the slew sizing
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] "removal_delay_buffer_$index"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "removal_delay_buffered_$index"]
    [$cell findITerm X] connect $delayed
    [$buffer findITerm A] connect $delayed
    [$buffer findITerm X] connect $net
}

proc repair_removal {margin_ns {estimate 1} {rounds 4} {whole_net 0}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set short [dict create]
        foreach pin [concat [get_pins -hierarchical */RESET_B] [get_pins -hierarchical */SET_B]] {
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack eq "INF" || $slack >= $margin_ns} continue
            dict lappend short [get_full_name [get_nets -of_objects $pin]] $pin
        }
        if {![dict size $short]} {
            utl::info FLW 971 "removal: every reset and set pin has [format %.2f $margin_ns] ns"
            return
        }
        dict for {net pins} $short {
            if {$whole_net} {
                delay_whole_net $pins $round
            } else {
                delay_ahead_of $pins $round
            }
            utl::info FLW 972 "removal round $round: delay cell ahead of [llength $pins] pins of $net"
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
}
