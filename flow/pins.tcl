# Block pins, placed by edge in the neighbours' order, and the pin file for hand-off

source $::env(FLOW_SCRIPTS)/outline.tcl
set geometry [outline::compute $::env(VARIANT)]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set pin_top [dict get $geometry pin_top]

# Track grids from the technology LEF (offset from the die origin, pitch)
set met2_track {0.23 0.46}
set met3_track {0.34 0.68}
set edge_depth 1.5

# West: ports 0 to 15 from the south, each with its valid, data word and throttle
set west_order {}
for {set port 0} {$port < 16} {incr port} {
    set group [list "cl_valid\[$port\]"]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend group "cl_data\[[expr {32 * $port + $bit}]\]"
    }
    lappend group "cl_throttle\[$port\]"
    lappend west_order $group
}

# East: the serializer word beside the packer, centred on the hub's height
set east_order {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east_order "ser_data\[$bit\]"
}
lappend east_order ser_valid ser_start

# North from the west end: downlink and its clock, resets, test, scan chains
set north_order [list dl_clk dl_rst_n]
for {set bit 0} {$bit < 16} {incr bit} { lappend north_order "dl_data\[$bit\]" }
lappend north_order core_rst_n test_mode scan_en
for {set chain 0} {$chain < 16} {incr chain} { lappend north_order "scan_in\[$chain\]" }
for {set chain 0} {$chain < 16} {incr chain} { lappend north_order "scan_out\[$chain\]" }

proc on_track {value track} {
    lassign $track offset pitch
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc place_edge_pin {name layer x y size} {
    if {[get_ports -quiet $name] eq ""} {
        utl::error FLW 901 "pin $name of the pin plan is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    lappend ::pin_file_rows [list $name $layer [format %.3f $x] [format %.3f $y]]
}

# The reduced outline places its pins from the base's pin file: west and
# east pins exactly as they are, north pins at the same x on the lower edge
if {$::env(VARIANT) eq "reduced"} {
    set drop [expr {[lindex [dict get [outline::compute base] die] 3] - $die_y1}]
    set file [open $::env(BASE_PINS)]
    set rows [split [read $file] \n]
    close $file
    foreach edge {west east north} { set ${edge}_rows {} }
    foreach line $rows {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign [regexp -all -inline {\S+} $line] edge index name layer x y
        set ::pin_file_rows {}
        if {$edge in {west east}} {
            place_edge_pin $name $layer $x $y [list $edge_depth 0.3]
        } elseif {$edge eq "north"} {
            set y [expr {$y - $drop}]
            if {abs($y - ($die_y1 - $edge_depth / 2)) > 0.0005} {
                utl::error FLW 906 "north pin $name of $::env(BASE_PINS) does not sit on the base's north edge"
            }
            place_edge_pin $name $layer $x $y [list 0.28 $edge_depth]
        } else {
            utl::error FLW 907 "pin $name of $::env(BASE_PINS) is on no known edge: $edge"
        }
        lappend ${edge}_rows {*}$::pin_file_rows
    }
} else {
    # West pins: 16 equal slots between the south corner and the 70% line,
    # a pin every second met3 track inside a slot
    set pitch [expr {2 * [lindex $met3_track 1]}]
    set bottom [expr {$core_y0 + 10.0}]
    set slot [expr {($pin_top - $bottom) / 16}]
    set group_height [expr {$pitch * ([llength [lindex $west_order 0]] - 1)}]
    if {$group_height > $slot || $bottom + 15 * $slot + $group_height > $pin_top} {
        utl::error FLW 902 "west pins do not fit below [format %.1f $pin_top] um"
    }
    set ::pin_file_rows {}
    set index 0
    foreach group $west_order {
        set y [on_track [expr {$bottom + $index * $slot + ($slot - $group_height) / 2}] $met3_track]
        foreach name $group {
            place_edge_pin $name met3 [expr {$die_x0 + $edge_depth / 2}] $y [list $edge_depth 0.3]
            set y [expr {$y + $pitch}]
        }
        incr index
    }
    set west_rows $::pin_file_rows

    # East pins
    set ::pin_file_rows {}
    set middle_y [expr {[dict get $geometry bottoms middle] + 416.54 / 2}]
    set y [on_track [expr {$middle_y - $pitch * ([llength $east_order] - 1) / 2}] $met3_track]
    if {$y + $pitch * [llength $east_order] > $pin_top} {
        utl::error FLW 903 "east pins reach above [format %.1f $pin_top] um"
    }
    foreach name $east_order {
        place_edge_pin $name met3 [expr {$die_x1 - $edge_depth / 2}] $y [list $edge_depth 0.3]
        set y [expr {$y + $pitch}]
    }
    set east_rows $::pin_file_rows

    # North pins: every fourth met2 track from the west end, dl_clk set apart by
    # eight tracks; core_clk enters above the gap west of the centre column
    set ::pin_file_rows {}
    set pitch [expr {4 * [lindex $met2_track 1]}]
    set x [on_track [expr {$core_x0 + 5.0}] $met2_track]
    foreach name $north_order {
        place_edge_pin $name met2 $x [expr {$die_y1 - $edge_depth / 2}] [list 0.28 $edge_depth]
        set x [expr {$x + ($name eq "dl_clk" ? 2 * $pitch : $pitch)}]
    }
    set gap_x [expr {[dict get $geometry columns centre] - [dict get $geometry gap] / 2}]
    place_edge_pin core_clk met2 [on_track $gap_x $met2_track] [expr {$die_y1 - $edge_depth / 2}] [list 0.28 $edge_depth]
    set north_rows $::pin_file_rows
}

# Every signal port must be in the plan
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![llength [$port getBPins]] || [$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 904 "port [$port getName] has no place in the pin plan"
    }
}

# Pin file: order along each edge, west and east from the south, north from the west
set path [file join $::env(RESULTS_DIR) fieldfare_hpf_$::env(VARIANT).pins]
set file [open $path w]
puts $file "# Generated by flow/pins.tcl in the $::env(VARIANT) floorplan of fieldfare_hpf; 'make pins' copies it to flow/pins."
puts $file "# Die [format %.3f $die_x1] x [format %.3f $die_y1] um. Pin centres in um from the die's lower-left corner."
puts $file "# West and east pins are listed from the south, north pins from the west; this is the neighbours' order."
puts $file "# edge index pin layer x y"
foreach edge {west east north} {
    set index 0
    foreach row [set ${edge}_rows] {
        puts $file [format "%-5s %3d %-16s %s %9s %9s" $edge $index {*}$row]
        incr index
    }
}
close $file
utl::info FLW 905 "pins placed: [llength $west_rows] west, [llength $east_rows] east, [llength $north_rows] north; wrote $path"
