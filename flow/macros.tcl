# SRAM banks into their slots, with halos and soft blockages at the channel mouths

source $::env(FLOW_SCRIPTS)/outline.tcl
set geometry [outline::compute $::env(VARIANT)]
set block [ord::get_db_block]
set macro_name sky130_sram_2kbyte_1rw1r_32x512_8
lassign [dict get $geometry halo] halo_x halo_y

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
    odb::dbBox_create $inst [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
        [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
    utl::info FLW 914 "bank $bank: [$inst getName] at $x $y $orient"
}

# Soft blockages where the channels open: both ends of each channel and
# around each gap between columns
set mouth 30.0
set macro_width 683.1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set bottoms [dict get $geometry bottoms]
set tops [dict get $geometry tops]
set columns [dict get $geometry columns]
set bands [dict create \
    S [list $core_y0 [dict get $bottoms south]] \
    A [list [dict get $tops south] [dict get $bottoms middle]] \
    B [list [dict get $tops middle] [dict get $bottoms north]] \
    N [list [dict get $tops north] $core_y1]]
set west_x [dict get $columns west]
set east_x [expr {[dict get $columns east] + $macro_width}]
set spans [list \
    [list $west_x [expr {$west_x + $mouth}]] \
    [list [expr {$east_x - $mouth}] $east_x] \
    [list [expr {$west_x + $macro_width - $mouth}] [expr {[dict get $columns centre] + $mouth}]] \
    [list [expr {[dict get $columns centre] + $macro_width - $mouth}] [expr {[dict get $columns east] + $mouth}]]]
set count 0
dict for {channel band} $bands {
    lassign $band y0 y1
    foreach span $spans {
        lassign $span x0 x1
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
        incr count
    }
}
utl::info FLW 915 "placed [dict size $banks] SRAMs and $count soft blockages"
