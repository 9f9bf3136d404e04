# Each synchronizer's first stage moves beside its second stage after global placement

# The path between the stages has nearly a whole period of slack, so the
# placer would leave the first stage anywhere along the crossing wire. The
# crossing itself is bounded by the SDC's set_max_delay.
set block [ord::get_db_block]
set moved 0
foreach first [$block getInsts] {
    if {![[$first getMaster] isSequential] || ![string match "*first_stage*" [$first getName]]} continue
    set q [$first findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    foreach load [[$q getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "D"} continue
        set second [$load getInst]
        lassign [$second getLocation] x y
        $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
        incr moved
    }
}
utl::info FLW 951 "moved $moved synchronizer first stages beside their second stages"
