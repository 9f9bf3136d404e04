#!/bin/sh
# Nets with a pin over the slew limit at ss, with their wires: slew_nets.tcl DATABASE.odb SPEF [SDC] \
REPORT_ODB="$1" REPORT_SPEF="$2" REPORT_SDC="$3" exec openroad -exit -no_init -no_splash -threads 4 "$0"

# One line for each net that has a pin over the SDC's slew limit at the
# slow corner on the given extraction, worst first: the worst slew, the
# pins over the limit and the pins on the net, the net's type, its driver
# and the driver's cell, the routed length on each layer (from the
# database's wires, vias not counted), the half perimeter of its pins' box
# and the distance from the driver's pin to the farthest pin. A net with a
# pin over the limit but no wire, or a pin that the database does not
# know, fails the report.

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# The database's pin for a name in sta's report; hierarchical names are
# escaped in the database, and in the reduced outline their slashes too
proc db_iterm {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set brackets [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $brackets [string map {/ \\/} $brackets]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
    }
    return NULL
}

# Routed length in um on each layer, as a dict
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0])
                                   + abs([lindex $point 1] - [lindex $last 1])) / 1000.0}]
                if {[dict exists $lengths $layer]} {
                    set length [expr {$length + [dict get $lengths $layer]}]
                }
                dict set lengths $layer $length
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set top [[$via getTopLayer] getName]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return $lengths
}

# Pins over the limit, from sta's own report, each with its worst slew
set channel [file tempfile report_file]
close $channel
report_check_types -max_slew -violators > $report_file
set channel [open $report_file]
set lines [split [read $channel] \n]
close $channel
file delete $report_file
set nets [dict create]
set over 0
foreach line $lines {
    if {![regexp {VIOLATED} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
        puts "FAIL  unparsed line of the slew report: $line"
        exit 1
    }
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "FAIL  no net in the database for pin $pin"
        exit 1
    }
    incr over
    set name [[$iterm getNet] getName]
    if {![dict exists $nets $name]} {
        dict set nets $name [dict create slew $slew pins {}]
    }
    if {$slew > [dict get $nets $name slew]} {
        dict set nets $name slew $slew
    }
    if {$pin ni [dict get $nets $name pins]} {
        dict with nets $name { lappend pins $pin }
    }
}

set rows {}
dict for {name info} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    set box 0
    set reach 0
    set from "-"
    set cell "-"
    if {[llength $xs]} {
        set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    }
    if {$driver ne "NULL"} {
        set from [[$driver getInst] getName]
        set cell [string map {sky130_fd_sc_hd__ ""} [[[$driver getInst] getMaster] getName]]
        lassign [$driver getAvgXY] ok dx dy
        if {$ok} {
            foreach x $xs y $ys {
                set reach [expr {max($reach, (abs($x - $dx) + abs($y - $dy)) / 1000.0)}]
            }
        }
    }
    set lengths [layer_lengths $net]
    if {![dict size $lengths]} {
        puts "FAIL  net $name has a pin over the limit and no wire"
        exit 1
    }
    set total 0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
        set total [expr {$total + [dict get $lengths $layer]}]
        lappend layers "$layer [format %.0f [dict get $lengths $layer]]"
    }
    lappend rows [list [dict get $info slew] [format "%-36s %5.2f ns %3d/%-3d %-6s %-32s %-16s wire %5.0f um (%s), box %5.0f um, reach %5.0f um" \
        $name [dict get $info slew] [llength [dict get $info pins]] [llength [$net getITerms]] \
        [$net getSigType] $from $cell $total [join $layers ", "] $box $reach]]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
    puts [lindex $row 1]
}
puts "slew_nets: [dict size $nets] nets, $over pins over the limit at ss"
