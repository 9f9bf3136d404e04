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

proc repair_removal {margin_ns {estimate 1} {rounds 4}} {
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
            delay_ahead_of $pins $round
            utl::info FLW 972 "removal round $round: delay cell ahead of [llength $pins] pins of $net"
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
}
