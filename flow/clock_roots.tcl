# Clock entry: the trunk of core_clk in the channel nearest its pin, then a
# strong buffer at each clock pin, ahead of the built tree

# The tree's root sits at the centre of its sinks, the hub for core_clk and
# the north-west for dl_clk. Without a buffer at the pin, the port's driver
# sees the whole wire down to that root (1.29 ns of slew at ss in run r05).
# A clkbuf_16 just inside the north edge drives that wire instead. It goes
# in after the tree is built, because the tree builder skips a clock net
# that already has a buffer (CTS-0105), and it delays every sink alike.
set block [ord::get_db_block]
set core [$block getCoreArea]

# The trunk of core_clk: the builder's root of each tree (the register tree
# and the clock gates' tree), the buffers in a chain below it, and the
# buffers that those drive. The builder puts its root at the centre of the
# sinks' bounding box, which lies on bank 3, and legalization takes it to
# the nearer channel. In the reduced outline of run r30 that was the south
# channel (the box's centre 208 um from both of bank 3's edges), 1,250 um
# from the north clock pin, and the first levels there drove leaves up to
# 1.1 mm away: clock skew 2.0 ns and 1.74 ns of clock-pin slew at ss. The
# trunk goes to the channel between the north macro row and the row below
# it, the one nearest the pin, keeping its x, as the base's builder placed it.
proc trunk_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
        lappend found $inst
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc north_channel {block} {
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    set rows [lsort -unique -integer -index 0 $rows]
    if {[llength $rows] < 2} {
        utl::error FLW 934 "no channel between macro rows for the clock trunk"
    }
    set top [lindex $rows end]
    set below [lindex $rows end-1]
    return [expr {([lindex $below 1] + [lindex $top 0]) / 2}]
}

set channel_y [north_channel $block]
set trunk {}
foreach root [trunk_buffers [[$block findBTerm core_clk] getNet]] {
    while {1} {
        lappend trunk $root
        set below [trunk_buffers [output_net $root]]
        if {[llength $below] != 1} break
        set root [lindex $below 0]
    }
    lappend trunk {*}$below
}
foreach inst $trunk {
    # The builder's delay buffers are taken out by flow/clock_balance.tcl
    if {[string match delaybuf_* [$inst getName]]} continue
    set box [$inst getBBox]
    set dy [expr {$channel_y - ([$box yMin] + [$box yMax]) / 2}]
    if {abs($dy) < [ord::microns_to_dbu 40]} continue
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $dy}]
    $inst setPlacementStatus PLACED
    utl::info FLW 935 [format "clock trunk: %s moved %.0f um to the north channel" [$inst getName] [ord::dbu_to_microns $dy]]
}

foreach clock {core_clk dl_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 931 "clock port $clock is missing or unconnected"
    }
    lassign [$port getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        utl::error FLW 932 "clock port $clock has no placed pin"
    }
    set x [expr {max([$core xMin], min([$core xMax], $pin_x))}]
    set y [expr {[$core yMax] - 4 * [ord::microns_to_dbu 2.72]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$port getNet] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${clock}_pin_buffer -net_name ${clock}_entry
    utl::info FLW 933 "$clock: clkbuf_16 at the pin, [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] um"
}
