#!/bin/sh
# Hand-off views of one routed outline at one corner: handoff.tcl ODB OUTDIR slow|fast|typical \
HANDOFF_ODB="$1" HANDOFF_DIR="$2" HANDOFF_CORNER="$3" exec openroad -exit -no_init -no_splash -threads 4 "$0"

# Each corner runs in a session of its own: with several corners loaded,
# the fast timing view takes the slow clock-to-output and hides hold misses.
set root [file normalize [file join [file dirname [info script]] ../..]]
set database $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/sky130hd
set libraries [dict create \
    slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    typical $kit/sky130_fd_sc_hd__tt_025C_1v80.lib]
set corner_names [dict create slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80]
if {![dict exists $libraries $corner]} {
    puts stderr "handoff: corner '$corner' is not slow, fast or typical"
    exit 1
}
foreach file [list $database [dict get $libraries $corner] $root/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] {
    if {![file readable $file]} {
        puts stderr "handoff: missing input $file"
        exit 1
    }
}
file mkdir $out
set name fieldfare_hpf
set tag [dict get $corner_names $corner]

read_liberty [dict get $libraries $corner]
read_liberty $root/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# Parasitics by the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${name}_$tag.spef
read_spef $out/${name}_$tag.spef

# The timing view carries no source latency and no driving cell, so the
# integrator's own clock and drivers are counted once
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -library_name ${name}_$tag $out/${name}_$tag.lib

# Views that do not depend on the corner, written once from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog $out/$name.v
}
puts "handoff: wrote the $tag views of $database into $out"
