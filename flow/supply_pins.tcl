# Supply pins only at the met5 strap ends on the west and east edges

# pdngen makes every met5 strap a pin along its whole length, which would
# feed the grid everywhere. Only the squares where a strap meets the die's
# west or east edge are kept.
set block [ord::get_db_block]
set die [$block getDieArea]
set end_width [ord::microns_to_dbu 2.0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set ends {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set at_edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
            if {$at_edge && [$box getDX] <= $end_width} {
                lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$end
        $bpin setPlacementStatus FIRM
    }
    utl::info FLW 941 "[$bterm getName]: [llength $ends] pins at the strap ends"
}
