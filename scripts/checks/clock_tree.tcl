#!/bin/sh
# Clock tree figures at one corner: clock_tree.tcl DATABASE.odb slow|fast|typical [SDC] [SPEF] \
CHECK_ODB="$1" CHECK_CORNER="$2" CHECK_SDC="$3" CHECK_SPEF="$4" exec openroad -exit -no_init -no_splash -threads 3 "$0"

set root [file normalize [file join [file dirname [info script]] ../..]]
set misses 0

proc verdict {ok text} {
    global misses
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Inputs
set database [setting CHECK_ODB ""]
set corner [setting CHECK_CORNER ""]
set sdc [setting CHECK_SDC $root/constraints/func.sdc]
set spef [setting CHECK_SPEF ""]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $root/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set libraries [dict create \
    slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    typical $kit/sky130_fd_sc_hd__tt_025C_1v80.lib]
if {![dict exists $libraries $corner]} {
    puts "MISS  corner '$corner' is not slow, fast or typical"
    exit 1
}
foreach file [list $database $sdc [dict get $libraries $corner] $sram {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
    if {$file eq "" || ![file readable $file]} {
        puts "MISS  missing input '$file'"
        exit 1
    }
}

read_liberty [dict get $libraries $corner]
read_liberty $sram
read_db $database
set block [ord::get_db_block]

# The SDC scales the SRAM's typical view by the corner named here
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
    read_spef $spef
    set parasitics "from $spef"
} else {
    source [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Slew limit on clock pins: the least set_max_transition of the SDC, and
# no more than 150 ps at the typical corner
set limit ""
set file [open $sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
}
close $file
if {$limit eq ""} {
    puts "MISS  $sdc sets no set_max_transition"
    exit 1
}
if {$corner eq "typical"} {
    set limit [expr {min($limit, 0.150)}]
}

# Tree pins by clock: every pin from the port through buffers, inverters
# and clock gates down to the sinks
set tree_pins [dict create]
foreach clock {core_clk dl_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "$clock has no port or no net"
        continue
    }
    set nets [list [$port getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            dict lappend tree_pins $clock "[$inst getName]/[[$iterm getMTerm] getName]"
            set master [[$inst getMaster] getName]
            if {![regexp {__(clk)?inv_|__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal|__s?dlclkp_} $master]} continue
            if {[regexp {__s?dlclkp_} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                dict lappend tree_pins $clock "[$inst getName]/[[$output getMTerm] getName]"
                if {![dict exists $seen [[$output getNet] getName]]} {
                    dict set seen [[$output getNet] getName] 1
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# Sinks: register and SRAM clock pins, by the clock that reaches them
set arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} continue
        dict lappend arrivals [get_property $clock name] $arrival
        if {[string match "sky130_sram_*" [get_property [$pin instance] ref_name]]} {
            dict lappend sram_arrivals [get_property $clock name] $arrival
        }
    }
}

puts "corner $corner, [file tail $sdc], parasitics $parasitics; late rising arrival in ns, with the SDC's derates"
puts [format "%-9s %6s %7s %7s %7s %7s %9s %8s" clock sinks min mean max skew tree_pins slew]
foreach clock {core_clk dl_clk} {
    if {![dict exists $arrivals $clock] || ![dict exists $tree_pins $clock]} {
        verdict 0 "$clock reaches no register clock pin"
        continue
    }
    set times [dict get $arrivals $clock]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach name [dict get $tree_pins $clock] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            verdict 0 "$clock tree pin $name is unknown to the timer"
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            verdict 0 "$clock tree pin $name has no slew"
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} { lappend over $name }
    }
    puts [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f %9d %8.3f" $clock [llength $times] $least $mean $most \
        [expr {$most - $least}] [llength [dict get $tree_pins $clock]] $worst]
    set figures($clock) [list $worst $worst_pin $over]
    if {[info exists sram_arrivals] && [dict exists $sram_arrivals $clock]} {
        set sram_times [dict get $sram_arrivals $clock]
        puts [format "          SRAM clock pins %d, arrival %.3f to %.3f" [llength $sram_times] \
            [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
}

foreach clock [lsort [array names figures]] {
    lassign $figures($clock) worst worst_pin over
    verdict [expr {![llength $over]}] [format "%s clock-pin slew at most %.3f ns against %.3f ns at %s (worst %s)%s" \
        $clock $worst $limit $corner $worst_pin [expr {[llength $over] ? ", [llength $over] pins over, for example [lrange $over 0 2]" : ""}]]
}
exit [expr {$misses ? 1 : 0}]
