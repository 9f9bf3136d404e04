# Port buffers at their pins

# The placer pulls each port's buffer towards the logic on its other side,
# so that the buffer of ser_data[6] stood in the hub and drove 1.7 mm of
# wire to its pin on the east edge: 5.3 ns of slew at the port at ss, which
# the repair did not split (run r19). Placed at the pin, the buffer drives
# the port directly and the long wire is an inner net, which repair_design
# buffers. Detailed placement legalizes the moved buffers.
proc buffers_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} continue
        lassign [$port getFirstPinLocation] placed x y
        if {!$placed} continue
        set master [$buffer getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr moved
    }
    utl::info FLW 981 "$moved port buffers placed at their pins"
}

buffers_to_pins
