# ECO round on the routed database, on extracted parasitics: repeaters and
# clock twins (ECO_MODE=repeaters), or driver sizing for slew and setup,
# hold and removal repair (ECO_MODE=timing, the default); then a route of
# the changed nets only, every other wire staying as routed
#   ECO_MODE=... ECO_IN=... ECO_SPEF=PREFIX ECO_OUT=... openroad -exit flow/eco.tcl
# (flow/eco_round.sh runs a round in up to three sessions)
#
# The first ECO stage (run r14) repaired on the routed wires and then routed
# the whole block again, so that its repairs were sized for wires that the
# new route replaced: setup went from -5.80 to -17.08 ns. This round keeps
# the wires of every net whose pins did not change or move.

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_SCRIPTS) $root/flow

# Both corners, as the flow repairs: setup at ss, hold at ff, each on its
# own extraction
source $root/flow/corners.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
# scan_en and test_mode stay free, as in the flow, so that shift paths and
# the shift mode's removal checks are repaired too
set ::env(FLOW_FREE_TEST_PINS) 1
read_sdc $root/constraints/func.sdc
source $root/flow/layer_rc.tcl
source $root/flow/global_route.tcl
set_dont_use {sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 *probe* *lpflow*}

# Parasitics extracted by flow/extract.tcl from the same database, in a
# session of its own (the extractor drops the router's patch wires)
read_spef -corner slow $::env(ECO_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_SPEF)_fast.spef
puts "before: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# The input's antenna check, against which the round's database is judged
# (flow/eco_antenna_verdict.tcl)
set input_antenna [check_antennas -report_file $::env(ECO_OUT).antenna_input.rpt]

# Fill cells come back after the changes
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# The timing round makes only moves whose nets keep their extracted wires:
# sizing and pin swaps for setup, delay cells beside the load pins for hold
# and removal. Wire repeaters sized on a net whose new pieces have no
# parasitics yet gave a clkbuf_1 driving 1 pF and 21 ns of slew (run
# r19e); the repeaters round therefore places fixed buf_16 repeaters and
# twins by geometry, and nothing is timed on its new nets until they are
# routed and extracted.
global_route -start_incremental

# A register alone on a leaf net of the register tree, far from its buffer,
# moves to the nearest leaf net of the same tree that drives registers.
# Bank 5's read-control register end_queue[0][3] stood 864 um from
# clkbuf_6_42__f_core_clk_regs, its only register, in both outlines of runs
# r38 and r39: the earliest arrival at ss (3.667 ns against a mean of 4.026)
# and 186 to 232 ps of clock slew at tt against 150, where sign-off's clocks
# check failed. The tree stage's centring (flow/clock_buffers.tcl) passes
# over leaf nets with a single register. Moving the builder's delay buffers'
# bypass ahead of it and letting it move single-register nets (run r40,
# stopped after global route) left that register where it was and took
# the reduced outline's setup at global route from +0.46 to -0.43 ns.
proc register_tree_leaf {net} {
    if {![string match *_core_clk_regs [$net getName]]} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend registers $iterm
        }
    }
    return [list [$driver getInst] $registers]
}

proc rehang_stray_registers {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set leaves {}
    foreach net [$block getNets] {
        set found [register_tree_leaf $net]
        if {$found ne "" && [llength [lindex $found 1]] > 1} {
            lappend leaves [list $net {*}[[lindex $found 0] getLocation]]
        }
    }
    set rewired {}
    foreach net [$block getNets] {
        set found [register_tree_leaf $net]
        if {$found eq "" || [llength [lindex $found 1]] != 1} continue
        lassign $found buffer registers
        set pin [lindex $registers 0]
        lassign [[$pin getInst] getLocation] x y
        lassign [$buffer getLocation] bx by
        if {abs($bx - $x) + abs($by - $y) <= $limit} continue
        set best ""
        foreach leaf $leaves {
            lassign $leaf candidate lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $candidate $distance]
            }
        }
        if {$best eq ""} continue
        lassign $best target distance
        $pin disconnect
        $pin connect $target
        lappend rewired $net $target
        utl::info FLW 974 [format "ECO: %s moved from %s (%.0f um away) to %s (%.0f um)" [[$pin getInst] getName] \
            [$net getName] [ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]] [$target getName] [ord::dbu_to_microns $distance]]
    }
    return $rewired
}
# The stage's first round (ECO_MODE=repeaters) inserts repeaters and clock
# twins where the sizing cannot mend a slew miss (flow/repeaters.tcl); its
# nets are routed and extracted before the second round, which sizes and
# repairs timing on that extraction. Its target is 0.65 ns, under the
# sizing's 0.68: run r50's first base round left buf_16 repeaters that
# read under 0.68 ns there at 0.733 ns after the timing round. A twin's
# input net must read no pin over 0.55 ns before it, and the twin must
# stand within 1,000 um of a pin of that net (r50's first base round: the
# macro tree's twin 901 um from clknet_0_core_clk's pins took its 11 slew
# pins to none, and the input net stayed under the limit).
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "timing"}]
if {$mode eq "repeaters"} {
    source $root/flow/repeaters.tcl
    set rewired [repeaters::run 0.75 0.65 0.55 1000 $::env(ECO_OUT).slew.rpt]
} elseif {$mode eq "timing"} {
    set rewired [rehang_stray_registers 300]

    # Drivers of slew misses on the extracted wires go up in drive strength
    # ahead of the timing repair (flow/slew_sizing.tcl). The target leaves
    # 10% of the 0.75 ns limit for the new routes of the resized cells' nets.
    source $root/flow/slew_sizing.tcl
    slew_sizing::run 0.75 0.68 3 $::env(ECO_OUT).slew.rpt

    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "sizeup,swap" -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
    source $root/flow/removal.tcl
    repair_removal 0.15 0 4 1
} else {
    error "ECO_MODE is repeaters or timing, not $mode"
}

# New and resized cells are legalized; every other cell stays put and
# keeps its placement status (the macros are FIRM)
set changed {}
set status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # Tie cells stay free to move: the padding that keeps them off their
    # neighbours cannot hold when both are locked, and the legalizer's check
    # then fails (DPL-0011 and DPL-0033 in run r24, beside the diodes of
    # the antenna repair after detailed routing)
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
        && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        lappend status [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
source $root/flow/padding.tcl
detailed_placement
foreach entry $status {
    lassign $entry inst kept
    $inst setPlacementStatus $kept
}
check_placement

# The nearest free place for a cell in its own row, as an offset in x of
# whole sites up to max_sites each way (left first at equal distance); ""
# when none. Run r43's round found both sites beside
# g_port[1].u_ingress/occupancy[8] taken and stopped there.
source $root/flow/free_sites.tcl
proc free_side {inst max_sites} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set site [[[$inst getMaster] getSite] getWidth]
    set core [$block getCoreArea]
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        lappend taken [list [$obox xMin] [$obox xMax]]
    }
    return [free_sites::nearest $taken [$box xMin] [expr {[$box xMax] - [$box xMin]}] \
        [$core xMin] [$core xMax] $site 1 $max_sites]
}

# Cells whose pins had no access point in an earlier round move to the
# nearest free place in their row, or are mirrored in place, which changes
# their offset to the track grid
if {[info exists ::env(ECO_SHIFT)] && [file exists $::env(ECO_SHIFT)]} {
    set list [open $::env(ECO_SHIFT)]
    set names [split [string trim [read $list]] \n]
    close $list
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO: no cell $name to move for an access point"
        }
        set dx [free_side $inst 40]
        lassign [$inst getLocation] x y
        set kept [$inst getPlacementStatus]
        if {$dx ne ""} {
            $inst setLocation [expr {$x + $dx}] $y
            utl::info FLW 963 "ECO: $name moved [format %.2f [ord::dbu_to_microns $dx]] um for an access point"
        } else {
            # No room in its row (run r47's base: none within 40 sites of
            # g_port[1].u_ingress/occupancy[8], a register 19 sites wide, in
            # the west strip): the cell is mirrored in place, which also
            # moves its pins against the track grid
            set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
            $inst setOrient $flipped
            $inst setLocation $x $y
            utl::info FLW 963 "ECO: $name mirrored in place ($flipped) for an access point"
        }
        $inst setPlacementStatus $kept
    }
    check_placement
}

# Every net on a new, resized or moved cell loses its wire and is routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net $rewired {
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 961 "ECO: [llength $changed] cells new or resized, [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(ECO_OUT).congestion.rpt

# The detailed route of the changed nets can stop on pins of nets that it
# did not touch, which have no access point (DRT-1231, seen on run r21's ECO
# round and again on the reduced outline of run r30, on the RESET_B pin of
# bank 1's read control write_count[6]). The pin access step of both the
# router and the ECO round counted two pins without an access point there
# (#stdCellPinNoAp): the access is decided per cell master, orientation and
# offset to the track grid, so the likely cause is the cell's place on the
# grid, not the ECO's changes (none of them stood within 6 um of that cell).
#
# A second route in the same session is no retry: in run r32 it began with
# the first attempt's 60 violations and had 6,446 at 30% of its first
# iteration, as if the stopped attempt's state had carried over. So a
# round that stops on such pins lists their cells in ECO_SHIFT.new and
# fails; make then runs the round again in a new session with ECO_SHIFT,
# and each listed cell moves one site to a free side after legalization,
# which changes its offset, and its nets are routed again.
#
# Each route is bounded: the second attempt of run r30 was still routing
# after 42 minutes. A round that has not closed within the bound fails
# below, and make keeps the router's database.
set ::eco_route_iterations 20

proc route_changed_nets {drc_file} {
    # The router's lines go to the log as they come and are kept for the
    # pins that stopped it
    set ::eco_route_text ""
    set failed [catch {tee -variable ::eco_route_text [list detailed_route -output_drc $drc_file \
        -verbose 1 -droute_end_iter $::eco_route_iterations]} message]
    if {!$failed} {
        return
    }
    set cells {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $::eco_route_text] {
        lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    if {[llength $cells] && [info exists ::env(ECO_SHIFT)]} {
        set list [open $::env(ECO_SHIFT).new w]
        puts $list [join [lsort -unique $cells] \n]
        close $list
        error "ECO detailed route stopped on [llength $cells] pins without an access point (DRT-1231); their cells are listed in $::env(ECO_SHIFT).new for the next round"
    }
    error "ECO detailed route failed: $message"
}
route_changed_nets $::env(ECO_OUT).drc.rpt

# The number of violations in a router's report
proc route_violations {drc_file} {
    set report [open $drc_file]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

# The round stands only if the router closed: a database with violations
# is not written (run r21's round ended at 609 shorts after the retry)
set violations [route_violations $::env(ECO_OUT).drc.rpt]
if {$violations} {
    error "ECO detailed route ended with $violations violations; see $::env(ECO_OUT).drc.rpt"
}
set fillers {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set antenna_nets [check_antennas -report_file $::env(ECO_OUT).antenna.rpt]
filler_placement $fillers
global_connect

# Each database goes in under its final name at once, with the antenna
# check that was run on it (check_antennas returns its net count)
proc write_round {antenna_nets} {
    write_db $::env(ECO_OUT).part
    file rename -force $::env(ECO_OUT).part $::env(ECO_OUT)
    file copy -force $::env(ECO_OUT).antenna.rpt $::env(ECO_OUT).antenna_written.rpt
    set ::written_antenna $antenna_nets
}
write_round $antenna_nets

# Antenna nets after the round's route get a diode at each violating pin
# and a route of those nets only (flow/eco_antenna.tcl), at most three
# passes, since one diode did not mend every net (run r46's base: 2 nets
# before, 1 after one pass). Each pass that closes writes the database;
# the last one written stands when a later route does not close.
set pass 0
while {$antenna_nets > 0 && $pass < 3} {
    incr pass
    source $root/flow/eco_antenna.tcl
    set failed [catch {
        remove_fillers
        global_route -start_incremental
        set nets [eco_antenna::place_diodes [eco_antenna::violations $::env(ECO_OUT).antenna.rpt]]
        eco_antenna::legalize
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental -congestion_report_file $::env(ECO_OUT).antenna_congestion.rpt
        set ::eco_route_iterations 10
        route_changed_nets $::env(ECO_OUT).antenna_drc.rpt
        set violations [route_violations $::env(ECO_OUT).antenna_drc.rpt]
        if {$violations} {
            error "the route of the diodes' nets ended with $violations violations"
        }
        set left [check_antennas -report_file $::env(ECO_OUT).antenna.rpt]
        utl::info FLW 984 "ECO: antenna pass $pass, [llength $nets] nets with diodes, antenna nets $antenna_nets before and $left after"
        set antenna_nets $left
        filler_placement $fillers
        global_connect
        write_round $left
    } message]
    if {$failed} {
        if {[info exists ::env(ECO_SHIFT)]} {
            file delete -force $::env(ECO_SHIFT).new
        }
        utl::warn FLW 982 "ECO: antenna pass $pass not kept ($message); the database written before it stands"
        break
    }
}

# The antenna counts of the input and of the database that stands, for the
# verdict once the session has ended on its own (flow/eco_round.sh): a
# session that the time limit stops writes none, and its round is not taken
set summary [open $::env(ECO_OUT).antenna w]
puts $summary "input $input_antenna"
puts $summary "written $written_antenna"
close $summary

# Not repair_antennas: in this session it is the route stage's wrapper
# (flow/global_route.tcl), which repairs slew and timing again on
# global-route parasitics, and it judged the global routes (95 violations
# and 89 diodes on run r41's base, where the extracted layout had 2
# antenna nets); run r46's first base round stopped there with RSZ-0074.
