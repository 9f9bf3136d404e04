#!/bin/sh
# Routed slack of the paths that the design review singled out: paths.tcl DATABASE.odb SPEF [SDC] \
REPORT_ODB="$1" REPORT_SPEF="$2" REPORT_SDC="$3" exec openroad -exit -no_init -no_splash -threads 4 "$0"

source [file join [file dirname [info script]] load.tcl]

proc worst {label paths} {
    set slack INF
    set where ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "INF" || $value < $slack} {
            set slack $value
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    if {$slack eq "INF"} {
        puts [format "%-40s no path" $label]
        return 0
    }
    puts [format "%-40s %8.3f ns  %s" $label $slack $where]
    return 1
}

puts "setup slack at ss on extracted parasitics, [file tail $sdc]"

# Serializer and throttle outputs against their budgets
set found [worst "ser_* (5.0 ns budget)" [find_timing_paths -to [get_ports ser_*] -group_path_count 200]]
incr found [worst "cl_throttle* (5.6 ns budget)" [find_timing_paths -to [get_ports cl_throttle*] -group_path_count 200]]

# SRAM read data under the SDC's slow derate, and the read address and
# its slew at the far macros
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
    lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
    set bank [regsub {.*g_bank\[([0-9]+)\].*} $macro {\1}]
    incr found [worst "bank $bank read data (dout1)" [find_timing_paths -through [get_pins $macro/dout1*] -group_path_count 64]]
    incr found [worst "bank $bank read address (addr1)" [find_timing_paths -to [get_pins $macro/addr1*] -group_path_count 64]]
    set slew 0
    foreach pin [get_pins $macro/addr1*] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts [format "%-40s %8.3f ns" "bank $bank addr1 worst slew" $slew]
}
# Hold cells and the setup slack of the paths through them
set count 0
set negative 0
set least INF
set worst_cell ""
# Cells inside a module are named after it, as in g_level1[5].u_node/hold14305
foreach cell [get_cells -hierarchical *hold*] {
    if {![regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/X]
    if {$pin eq ""} continue
    incr count
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < 0} { incr negative }
    if {$least eq "INF" || $slack < $least} {
        set least $slack
        set worst_cell [get_full_name $cell]
    }
}
puts [format "%-40s %d cells, %d on failing setup paths, least setup slack through one %s ns (%s)" \
    "hold cells" $count $negative [expr {$least eq "INF" ? "none" : [format %.3f $least]}] $worst_cell]

if {$found < 18} {
    puts "FAIL  only $found of 18 path groups were found"
    exit 1
}
