# Clock entry: a strong buffer at each clock pin, ahead of the built tree

# The tree's root sits at the centre of its sinks, the hub for core_clk and
# the north-west for dl_clk. Without a buffer at the pin, the port's driver
# sees the whole wire down to that root (1.29 ns of slew at ss in run r05).
# A clkbuf_16 just inside the north edge drives that wire instead. It goes
# in after the tree is built, because the tree builder skips a clock net
# that already has a buffer (CTS-0105), and it delays every sink alike.
set block [ord::get_db_block]
set core [$block getCoreArea]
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
