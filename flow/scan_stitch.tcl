# Scan chains stitched by location after global placement

# The reduced outline keeps the chains of its frozen netlist and their order
if {$::env(VARIANT) eq "reduced"} {
    unset_dont_touch [get_nets scan_enable_*]
    file copy -force $::env(FROZEN_CHAINS) [file join $::env(RESULTS_DIR) scan_chains.txt]
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

# Follows an input pin back through buffers, inverters and clock gates to
# its port, and returns {port inverted}, or {} where something else drives it
proc driving_port {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list [$port getName] $inverted] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} { set driver $pin }
        }
        if {$driver eq ""} { return {} }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[regexp {__(clk)?inv_} $name]} {
            set inverted [expr {!$inverted}]
            set input A
        } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal|__bufbuf_} $name]} {
            set input A
        } elseif {[regexp {__s?dlclkp_} $name]} {
            set input CLK
        } else {
            return {}
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return {}
}

# Orders flops into a U: south through the west half, north through the east
# half, with a serpentine in bands across each half. The band count is odd on
# the way down and even on the way up, so that the walk turns at the east
# side of the west half and both ends stay at the north.
proc serpentine {flops going_south} {
    set count [llength $flops]
    if {$count < 2} { return $flops }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, $top - $bottom)}]

    # Band height that balances the passes across the half against the
    # zigzag inside a band: sqrt(3 * height * width / count)
    set bands [expr {max(1, round($height / sqrt(3.0 * $height * $width / $count)))}]
    if {$going_south && $bands % 2 == 0} { incr bands }
    if {!$going_south && $bands % 2 == 1} { incr bands }
    set pitch [expr {double($height) / $bands}]

    set keyed {}
    foreach flop $flops {
        set y [lindex $flop 2]
        set band [expr {min($bands - 1, int(($going_south ? $top - $y : $y - $bottom) / $pitch))}]
        set eastward [expr {$going_south ? ($bands - 1 - $band) % 2 == 0 : $band % 2 == 0}]
        set x [lindex $flop 1]
        lappend keyed [list $band [expr {$eastward ? $x : -$x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc u_walk {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set west [lrange $sorted 0 [expr {$half - 1}]]
    set east [lrange $sorted $half end]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Scan flops by clock
set domains [dict create core_clk {} dl_clk {}]
set plain {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {__s?dlclkp_} [$master getName]]} {
        lappend gates $inst
        continue
    }
    if {![$master isSequential]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        lappend plain [$inst getName]
        continue
    }
    if {[$inst findITerm Q] eq "NULL"} {
        utl::error FLW 960 "scan flop [$inst getName] ([$master getName]) has no Q output to drive the chain"
    }
    set clock [$inst findITerm CLK]
    set source [expr {$clock eq "NULL" ? {} : [driving_port $clock]}]
    lassign $source port inverted
    if {![dict exists $domains $port] || $inverted} {
        utl::error FLW 961 "scan flop [$inst getName] is clocked by '$source', not by a rising core_clk or dl_clk"
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    dict lappend domains $port [list $inst $x $y]
}

# Chains 0 to 14 take equal slices of the core_clk flops from west to east,
# in the order of their pins; chain 15 takes every dl_clk flop
set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
set total [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    lappend chains [u_walk [lrange $core_flops $start [expr {$end - 1}]]]
    set start $end
}
lappend chains [u_walk [dict get $domains dl_clk]]

# A synchronizer's first stage never ends a chain: the last flop that is not
# one moves to the end. The flow keeps them plain today, but a scan first
# stage would otherwise drive scan_out straight from the crossing.
set chains [lmap chain $chains {
    set last [llength $chain]
    while {$last > 0 && [string match "*first_stage*" [[lindex $chain $last-1 0] getName]]} {
        incr last -1
    }
    if {$last == 0} {
        utl::error FLW 962 "every flop of a chain is a synchronizer first stage"
    }
    if {$last < [llength $chain]} {
        set chain [concat [lreplace $chain $last-1 $last-1] [list [lindex $chain $last-1]]]
    }
    set chain
}]

# Shift enable: the net behind the scan_en port buffer. The clock gates
# already hang on a buffered branch of it.
set enable [[$block findBTerm scan_en] getNet]
while {[llength [$enable getITerms]] == 1} {
    set load [lindex [$enable getITerms] 0]
    if {![regexp {__(clk)?buf_|__clkdlybuf} [[[$load getInst] getMaster] getName]]} break
    set enable [[[$load getInst] findITerm X] getNet]
}
foreach gate $gates {
    set source [driving_port [$gate findITerm SCE]]
    if {$source ne {scan_en 0}} {
        utl::error FLW 963 "clock gate [$gate getName] has its SCE driven from '$source', not from scan_en"
    }
}

# Stitching
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set removed 0
set total_wire 0
set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $chain_file "# chain position clock instance"
set index 0
foreach chain $chains {
    set clock [expr {$index < $core_chains ? "core_clk" : "dl_clk"}]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        utl::error FLW 964 "the design has no scan_in\[$index\] or scan_out\[$index\]"
    }
    if {![llength $chain]} {
        utl::error FLW 965 "chain $index on $clock has no flops"
    }

    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $previous
    }
    # A buffer at the pin: the port drives no logic directly (the hold
    # repair had buffered most scan inputs but left two on the first flop's
    # mux, run r18)
    lassign [$input getFirstPinLocation] placed pin_x pin_y
    set core [$block getCoreArea]
    set pin_x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $pin_x))}]
    set pin_y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], $pin_y))}]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    $input_buffer setLocation $pin_x $pin_y
    $input_buffer setPlacementStatus PLACED
    [$input_buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$input_buffer findITerm X] connect $previous
    # Each chain's shift enable gets its own buffer at the chain's centre, so
    # that repair_design builds a local tree for each chain. One net to all
    # 10,000 SCE pins came out as a daisy chain of buffers some 20 ns long.
    set enable_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set enable_buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_$index"]
    set sum_x 0
    set sum_y 0
    foreach flop $chain {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
        set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set centre_x [expr {round($sum_x / double([llength $chain]))}]
    set centre_y [expr {round($sum_y / double([llength $chain]))}]
    $enable_buffer setLocation $centre_x $centre_y
    $enable_buffer setPlacementStatus PLACED
    [$enable_buffer findITerm A] connect $enable
    set chain_enable [odb::dbNet_create $block "scan_enable_$index"]
    [$enable_buffer findITerm X] connect $chain_enable

    lassign [$input getFirstPinLocation] placed from_x from_y
    set wire 0
    set position 0
    foreach flop $chain {
        lassign $flop inst x y
        foreach pin {SCD SCE} {
            if {[[$inst findITerm $pin] getNet] ne "NULL"} {
                [$inst findITerm $pin] disconnect
            }
        }
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $chain_enable
        set wire [expr {$wire + abs($x - $from_x) + abs($y - $from_y)}]
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            $q connect $previous
        }
        set from_x $x
        set from_y $y
        puts $chain_file "$index $position $clock [$inst getName]"
        incr position
    }

    # The tie cell that held scan_out low gives way to a buffer beside the
    # last flop, which flow/port_buffers.tcl then moves to the pin
    set port_net [$output getNet]
    foreach pin [$port_net getITerms] {
        set tie [$pin getInst]
        if {![string match "*__conb_*" [[$tie getMaster] getName]]} {
            utl::error FLW 966 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
        incr removed
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation [expr {$from_x - [$buffer_master getWidth] / 2}] [expr {$from_y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [$output getFirstPinLocation] placed to_x to_y
    set wire [expr {$wire + abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set xs [lmap flop $chain {lindex $flop 1}]
    utl::info FLW 967 [format "chain %2d on %s: %d flops, x %.0f to %.0f um, scan wire %.1f mm" $index $clock [llength $chain] \
        [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::max {*}$xs] / $dbu}] [expr {double($wire) / $dbu / 1000}]]
    set total_wire [expr {$total_wire + $wire}]
    incr index
}
close $chain_file

# Report
utl::info FLW 968 "[llength $chains] chains stitched, $removed tie cells removed, scan wire about [format %.1f [expr {double($total_wire) / $dbu / 1000}]] mm (Manhattan, flop to flop and to the pins)"
if {[llength $plain]} {
    utl::info FLW 969 "[llength $plain] flops without scan stay off the chains: [join [lsort $plain] {, }]"
}
