#!/bin/sh
# Clock tree slew, insertion delay and skew at one corner: clock_tree.tcl DATABASE.odb slow|fast|typical [SDC] [SPEF] \
CHECK_ODB="$1" CHECK_CORNER="$2" CHECK_SDC="$3" CHECK_SPEF="$4" exec openroad -exit -no_init -no_splash -threads 3 "$0"

set root [file normalize [file join [file dirname [info script]] ../..]]
set misses 0
set missed {}

proc verdict {ok text} {
    global misses missed
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        lappend missed $text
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

# Skew and mean insertion targets in ns of late arrival, for both clocks.
# The typical corner has none.
set skew_targets [dict create slow 0.5 fast 0.2]
set insertion_targets [dict create slow 4.2 fast 1.6]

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
    source $root/flow/layer_rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Slew limit on clock pins: the least set_max_transition of the SDC, and
# no more than 150 ps at the typical corner
set limit ""
set file [open $sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*#} $line] || ![regexp {set_max_transition} $line]} continue
    if {[regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line -> value]} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    } else {
        verdict 0 "unread slew limit in [file tail $sdc]: [string trim $line]"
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
set tree_drivers [dict create]
set gate_outputs [dict create]
foreach clock {core_clk dl_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "$clock has no port or no net"
        continue
    }
    dict lappend tree_drivers $clock $clock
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
                set name "[$inst getName]/[[$output getMTerm] getName]"
                dict lappend tree_pins $clock $name
                dict lappend tree_drivers $clock $name
                if {[regexp {__s?dlclkp_} $master]} { dict lappend gate_outputs $clock $name }
                if {![dict exists $seen [[$output getNet] getName]]} {
                    dict set seen [[$output getNet] getName] 1
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# Every tree net must carry the extracted parasitics. A SPEF of another
# layout loads without error and leaves its changed nets bare.
if {$spef ne ""} {
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare [dict create]
    set listed 0
    set found 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            dict set bare [string map {\\ {}} $name] 1
            incr listed
        } elseif {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr found $count
        } elseif {[string trim $line] ne ""} {
            verdict 0 "unread line in the parasitics annotation report: $line"
        }
    }
    verdict [expr {$listed == $found}] "annotation report lists $listed of the $found drivers it counts without parasitics"
    foreach clock [dict keys $tree_drivers] {
        set missing {}
        foreach name [dict get $tree_drivers $clock] {
            if {[dict exists $bare [string map {\\ {}} $name]]} { lappend missing $name }
        }
        verdict [expr {![llength $missing]}] "$clock tree nets annotated from the SPEF\
            ([llength [dict get $tree_drivers $clock]] drivers[expr {[llength $missing] ? ", [llength $missing] without parasitics, for example [lrange $missing 0 2]" : ""}])"
    }
}

# Sinks: register and SRAM clock pins, by the clock that reaches them. The
# clock gates are branch points, not sinks: the registers below them are.
set sinks [dict create]
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
        lappend unclocked $name
        continue
    }
    dict lappend sinks [get_property [lindex $clocks 0] name] [list $name $arrival]
}
verdict [expr {![llength $unclocked]}] "[llength $unclocked] register clock pins without exactly one clock\
    and an arrival[expr {[llength $unclocked] ? ", for example [lrange $unclocked 0 2]" : ""}]"

set srams {}
foreach inst [$block getInsts] {
    if {![string match "sky130_sram_*" [[$inst getMaster] getName]]} continue
    foreach port {clk0 clk1} { lappend srams "[string map {\\ {}} [$inst getName]]/$port" }
}

# Branch of a sink for the listings: its driver, the driver's distance in
# um, the clock gate above it if any, and the stages up to the port
set dbu [$block getDbUnitsPerMicron]
proc branch_of {name} {
    set term [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$term eq "NULL"} {
        return "no database pin"
    }
    lassign [$term getAvgXY] ok x y
    set driver ""
    set gate ""
    set stages 0
    while {$stages < 100 && $term ne "NULL"} {
        set net [$term getNet]
        if {$net eq "NULL"} break
        set output [$net getFirstOutput]
        if {$output eq "NULL"} break
        incr stages
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {$driver eq ""} {
            lassign [$output getAvgXY] ok driver_x driver_y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::dbu)}]
            set driver [format "%s (%s, %.0f um)" [string map {\\ {}} [$inst getName]] \
                [string map {sky130_fd_sc_hd__ {}} $master] $distance]
        }
        if {[regexp {__s?dlclkp_} $master]} {
            set gate [string map {\\ {}} [$inst getName]]
            set term [$inst findITerm CLK]
            continue
        }
        set term ""
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] ni {POWER GROUND}} {
                set term $input
                break
            }
        }
        if {$term eq ""} break
    }
    return "$driver, $stages stages[expr {$gate eq "" ? "" : ", gate $gate"}]"
}

puts "corner $corner, [file tail $sdc], parasitics $parasitics; late rising arrival in ns, with the SDC's derates"
set header [format "%-9s %6s %7s %7s %7s %7s %7s %10s %9s %7s" clock sinks min mean max skew target insertion tree_pins slew]
foreach clock {core_clk dl_clk} {
    puts ""
    puts $header
    if {![dict exists $sinks $clock] || ![dict exists $tree_pins $clock]} {
        verdict 0 "$clock reaches no register clock pin"
        continue
    }
    set ranked [lsort -real -index 1 [dict get $sinks $clock]]
    set times [lmap sink $ranked { lindex $sink 1 }]
    set least [lindex $times 0]
    set most [lindex $times end]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
    set skew [expr {$most - $least}]

    # Clock-pin slew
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

    set skew_target [expr {[dict exists $skew_targets $corner] ? [dict get $skew_targets $corner] : ""}]
    set insertion_target [expr {[dict exists $insertion_targets $corner] ? [dict get $insertion_targets $corner] : ""}]
    set targets [lmap target [list $skew_target $insertion_target] { if {$target eq ""} { string cat - } { format %.3f $target } }]
    puts [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f %7s %10s %9d %7.3f" $clock [llength $times] $least $mean $most $skew \
        {*}$targets [llength [dict get $tree_pins $clock]] $worst]

    # SRAM clock pins and clock gate outputs
    if {$clock eq "core_clk"} {
        set sram_times {}
        set absent {}
        foreach name $srams {
            set index [lsearch -exact -index 0 $ranked $name]
            if {$index < 0} { lappend absent $name } else { lappend sram_times [lindex $ranked $index 1] }
        }
        if {[llength $sram_times]} {
            puts [format "  SRAM clock pins %d of %d, %.3f to %.3f" [llength $sram_times] [llength $srams] \
                [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
        }
        verdict [expr {[llength $srams] == 16 && ![llength $absent]}] "core_clk reaches [llength $sram_times] of\
            [llength $srams] SRAM clock pins, 16 expected[expr {[llength $absent] ? ", missing [lrange $absent 0 2]" : ""}]"
    }
    if {[dict exists $gate_outputs $clock]} {
        set gate_times {}
        foreach name [dict get $gate_outputs $clock] {
            set arrival [get_property [sta::find_pin $name] arrival_max_rise]
            if {![string is double -strict $arrival]} {
                verdict 0 "$clock gate output $name has no arrival"
            } else {
                lappend gate_times $arrival
            }
        }
        if {[llength $gate_times]} {
            puts [format "  clock gate outputs %d (branch points, not sinks), %.3f to %.3f" [llength $gate_times] \
                [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
        }
    }

    # Earliest and latest sinks
    foreach label {earliest latest} part [list [lrange $ranked 0 4] [lreverse [lrange $ranked end-4 end]]] {
        foreach sink $part {
            lassign $sink name arrival
            puts [format "  %-8s %7.3f  %s  %s" $label $arrival $name [branch_of $name]]
        }
    }

    if {$skew_target ne ""} {
        verdict [expr {$skew <= $skew_target}] [format "%s skew %.3f ns against %.3f ns at %s (%s to %s)" \
            $clock $skew $skew_target $corner [lindex $ranked 0 0] [lindex $ranked end 0]]
        verdict [expr {$mean <= $insertion_target}] [format "%s mean insertion delay %.3f ns against %.3f ns at %s" \
            $clock $mean $insertion_target $corner]
    } else {
        puts "note  no skew or insertion target at $corner"
    }
    verdict [expr {![llength $over]}] [format "%s clock-pin slew at most %.3f ns against %.3f ns at %s (worst %s)%s" \
        $clock $worst $limit $corner [string map {\\ {}} $worst_pin] [expr {[llength $over] ? ", [llength $over] pins over, for example [lrange $over 0 2]" : ""}]]
}

puts ""
if {$misses} {
    foreach text $missed { puts "MISS  $text" }
    puts "CLOCK TREE CHECK FAILED at $corner: $misses misses"
    exit 1
}
puts "CLOCK TREE CHECK PASSED at $corner"
exit 0
