# Port buffers at their pins

# The placer pulls each port's buffer towards the logic on its other side,
# so that the buffer of ser_data[6] stood in the hub and drove 1.7 mm of
# wire to its pin on the east edge: 5.3 ns of slew at the port at ss, which
# the repair did not split (run r19). Placed at the pin, the buffer drives
# the port directly and the long wire is an inner net, which repair_design
# buffers. Detailed placement legalizes the moved buffers.
#
# The buffer is found by its cell, not by the name that the flow's port
# buffering gives it: the timing-driven global placement replaces some of
# those buffers with its own (place6928 on ser_data[5] in run r38, one of
# 10 such ports), and the scan outputs' buffers come from the chain
# stitching. Left where the placer or the stitching put them, they drove
# 2.3 to 4.4 mm of wire to the port: 4.44 ns of slew at ser_data[5] and
# 2.96 ns at scan_out[13] at ss after detailed routing in run r38.
proc port_buffer {inst} {
    return [regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]
}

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
        if {![port_buffer $buffer]} continue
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
