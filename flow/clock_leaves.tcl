# Clock leaf buffers at their sinks

# The tree builder places the buffers of a small tree, such as the one under
# each head-buffer clock gate, at the branch points of its H-tree. Where the
# gated registers lie in two groups on either side of a macro, a branch
# point can sit 450 um from every register it drives (run r16, ports 10 and
# 11). The global router keeps the clock layers (met3 and met4) for clock
# nets that drive buffers and routes leaf nets with the signals, so those
# leaf nets ran up to 600 um on met1 and gave 331 ps of clock slew at the
# typical corner against 150 ps. Each leaf buffer goes to the centre of its
# registers here: the long wire moves to the net above it, which is routed
# on the clock layers, and the leaf net becomes short. Detailed placement
# legalizes the moved buffers afterwards.
proc relocate_clock_leaves {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set moved 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} continue
        set buffer [$driver getInst]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} continue
        # A leaf net drives registers and clock gates only
        set leaf 1
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            set master [[$sink getInst] getMaster]
            if {[$master isBlock] || ![$master isSequential]} {
                set leaf 0
                break
            }
            lassign [$sink getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {!$leaf} continue
        set x [expr {int($sum_x / [llength $sinks])}]
        set y [expr {int($sum_y / [llength $sinks])}]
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
            incr kept
            utl::info FLW 951 "[$buffer getName] stays: the centre of its [llength $sinks] registers lies on a macro or outside the core"
            continue
        }
        set distance [ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
        $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        $buffer setPlacementStatus PLACED
        incr moved
        utl::info FLW 952 "[$buffer getName] moved [format %.0f $distance] um to the centre of its [llength $sinks] registers"
    }
    utl::info FLW 953 "$moved clock leaf buffers moved to their registers, $kept left in place"
}

relocate_clock_leaves 40
