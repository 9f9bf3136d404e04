# SRAM clock pins: off the clock net while the tree is built, then each on a
# buffer of its own beside the nearest leaf of the register tree

# The tree builder puts the 16 SRAM clock pins on a macro tree of their own,
# which reached them 0.7 ns before to 2 ns after the registers' mean arrival
# at ss (base, first build). A buffer driven by the same net as the nearest
# leaf buffer clocks the pin like the registers around it, and the leaf
# nets keep their length (hung on a leaf net itself, a pin added up to
# 150 um of wire to it).
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
        foreach name {clk0 clk1} {
            lappend pins [$inst findITerm $name]
        }
    }
    return $pins
}

proc detach_sram_clocks {} {
    set ::sram_clock_nets {}
    foreach iterm [sram_clock_pins] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 941 "SRAM clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        dict set ::sram_clock_nets [$iterm getId] [$net getName]
        $iterm disconnect
    }
    utl::info FLW 942 "detached [dict size $::sram_clock_nets] SRAM clock pins from the clock net"
}

proc attach_sram_clocks {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_core_clk* [$inst getName]]} continue
        lappend leaves $inst
    }
    if {![llength $leaves]} {
        utl::error FLW 943 "the register tree of core_clk has no leaf buffers"
    }
    foreach iterm [sram_clock_pins] {
        if {![dict exists $::sram_clock_nets [$iterm getId]]} {
            utl::error FLW 944 "SRAM clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was not detached"
        }
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set parent [[$best findITerm A] getNet]
        set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $iterm connect $net
        utl::info FLW 945 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own clkbuf_8 beside the leaf [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um away"
    }
}
