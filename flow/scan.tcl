# Scan flops for every register but the synchronizers; chains are stitched after placement

# Both stages of each synchronizer stay plain flops, so that no scan mux
# sits in a crossing and no chain can end on a first stage. The second stage
# is the flop whose D the first stage drives.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match "*first_stage*" [$inst getName]]} continue
    lappend kept $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend kept [$load getInst]
            }
        }
    }
}
foreach inst $kept {
    $inst setDoNotTouch 1
}

# No buffer may sit between two stages, so each first stage's output net is
# left alone by every repair from here on
foreach inst $kept {
    if {![string match "*first_stage*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# The reduced outline's frozen netlist has its scan flops and chains already.
# Its shift enable nets are held through global placement, whose
# remove_buffers would take their buffers out; flow/scan_stitch.tcl frees them.
if {$::env(VARIANT) eq "reduced"} {
    set_dont_touch [get_nets scan_enable_*]
} else {
    scan_replace
}

# The timer drops a replaced flop's pins from every exception that names
# them, and an exception left with no endpoint covers every path from its
# start: the bound and the hold waiver into the FIFO's read register (func
# SDC) had become a bound on every path from dl_clk and a waiver of all its
# hold checks (floorplan SDC of run r16). Those exceptions are reset and
# the SDC is read again on the scan flops.
proc reset_paths_from_clock {clock} {
    set keys(-from) [get_clocks $clock]
    set arg_error 0
    set from [sta::parse_from_arg keys arg_error]
    if {$arg_error} {
        utl::error FLW 934 "no clock $clock to reset exceptions from"
    }
    sta::reset_path_cmd $from {} NULL all
}
reset_paths_from_clock dl_clk
read_sdc $::env(FIELDFARE_SDC)

foreach inst $kept {
    $inst setDoNotTouch 0
}

set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[regexp {__s(e)?df|__sdlclkp_} [$master getName]]} {
        incr scan
    } elseif {[lsearch -exact $kept $inst] < 0} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 931 "[llength $plain] flops have no scan twin, for example [lrange $plain 0 4]"
}
utl::info FLW 932 "$scan scan cells; [llength $kept] synchronizer flops kept plain"
