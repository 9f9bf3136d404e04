# SRAM banks into their slots, with halos and soft blockages over the channels

source $::env(FLOW_SCRIPTS)/outline.tcl
set geometry [outline::compute $::env(VARIANT)]
set block [ord::get_db_block]
set macro_name sky130_sram_2kbyte_1rw1r_32x512_8

# Bank number from the instance path of each macro
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_name} continue
    if {![regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> bank]} {
        utl::error FLW 911 "no bank number in the SRAM instance [$inst getName]"
    }
    if {[dict exists $banks $bank]} {
        utl::error FLW 912 "bank $bank has two SRAMs: [$inst getName] and [[dict get $banks $bank] getName]"
    }
    dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 913 "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

dict for {bank inst} $banks {
    lassign [dict get $geometry slots $bank] x y orient
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM

    # The halo is stored as a rectangle whose corners get sorted, so its
    # west side can be no wider than its east side. Where the west side
    # needs more, the halo takes the east side's width and a hard blockage
    # keeps the rest.
    lassign [dict get $geometry halos $bank] west south east north
    set halo_west [expr {min($west, $east)}]
    odb::dbBox_create $inst {*}[lmap side [list $halo_west $south $east $north] { ord::microns_to_dbu $side }]
    if {$west > $halo_west} {
        set box [$inst getBBox]
        create_blockage -region [list [expr {$x - $west}] [expr {[ord::dbu_to_microns [$box yMin]] - $south}] \
            [expr {$x - $halo_west}] [expr {[ord::dbu_to_microns [$box yMax]] + $north}]]
    }
    utl::info FLW 914 "bank $bank: [$inst getName] at $x $y $orient"
}

# Soft blockages over the channels outside the hub, so that global placement
# leaves them to the wiring; repair buffers may still be legalized there
set count 0
foreach channel {S A B N} {
    create_blockage -region [dict get $geometry regions $channel] -soft
    incr count
}
# The gap between the centre and east columns at the middle row and its
# channel crossings: merge nodes placed there looped across a column twice
# a cycle (run r13)
set macro_width 683.1
set gap_x0 [expr {[dict get $geometry columns centre] + $macro_width}]
set gap_x1 [dict get $geometry columns east]
set gap_y0 [lindex [dict get $geometry regions A] 1]
set gap_y1 [lindex [dict get $geometry regions B] 3]
create_blockage -region [list $gap_x0 $gap_y0 $gap_x1 $gap_y1] -soft
incr count
utl::info FLW 915 "placed [dict size $banks] SRAMs and $count soft blockages"
