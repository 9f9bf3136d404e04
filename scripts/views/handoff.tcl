#!/bin/sh
# Hand-off views of one routed outline at one corner and mode: handoff.tcl ODB OUTDIR slow|typical|fast func|shift \
HANDOFF_ODB="$1" HANDOFF_DIR="$2" HANDOFF_CORNER="$3" HANDOFF_MODE="$4" exec openroad -exit -no_init -no_splash -threads "${HANDOFF_THREADS:-4}" "$0"

set root [file normalize [file join [file dirname [info script]] ../..]]
set database $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set name fieldfare_hpf

# Corner and mode
set corners {
    slow    {ss_100C_1v60 max}
    typical {tt_025C_1v80 nom}
    fast    {ff_n40C_1v95 min}
}
if {![dict exists $corners $corner] || $mode ni {func shift}} {
    puts stderr "handoff: usage: handoff.tcl ODB OUTDIR slow|typical|fast func|shift"
    exit 1
}
lassign [dict get $corners $corner] tag rc
set kit $::env(PDK_ROOT)/sky130A
set cell_library $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$tag.lib
set sram_library $kit/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set rules $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set sdc $root/constraints/$mode.sdc
set spef $out/${name}_$tag.spef
foreach file [list $database $cell_library $sram_library $rules $sdc] {
    if {![file readable $file]} {
        puts stderr "handoff: missing input $file"
        exit 1
    }
}
file mkdir $out

read_liberty $cell_library
read_liberty $sram_library
read_db $database
set block [ord::get_db_block]

# Layout views, once per outline and before the extractor, which drops the
# router's patch wires from the database in memory
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef

    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
            if {![llength $signals]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $out/$name.v
    write_verilog -include_pwr_gnd $out/${name}_pg.v
}

# Parasitics, extracted as sign-off does: the kit's rules of this corner
# (max RC at ss, min at ff), with the kit's nominal cut resistances, since
# the platform's technology LEF gives the vias none. The shift session of a
# corner reads what its functional session wrote.
if {$mode eq "func"} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
} elseif {![file readable $spef]} {
    puts stderr "handoff: $spef is missing; write the functional views of $tag first"
    exit 1
}
read_spef $spef

# Constraints as sign-off reads them, less the driving cells: the timing
# model would count the driver into every arc, and the integrator's own
# drivers are timed at the top
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $tag
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set ::clock_tree_built 1
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
    puts stderr "handoff: expected one set_driving_cell line in $sdc"
    exit 1
}
set file [file tempfile view_sdc handoff.sdc]
puts $file [join $kept \n]
close $file
read_sdc $view_sdc
file delete $view_sdc

# Timing view, without source latency so that the top's tree is counted
# once. write_timing_model ignores set_timing_derate, so the arcs carry
# neither the 5% OCV nor the SRAM's derates; the integration notes say
# what that leaves to the top.
set_clock_latency -source 0 [all_clocks]
set library_name ${name}_${mode}_$tag
set lib $out/$library_name.lib
write_timing_model -library_name $library_name -cell_name $name $lib

# The model's area is the sum of its instances and lacks the semicolon;
# the integrator places the whole die
set die [$block getDieArea]
set die_area [format %.3f [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron])**2}]]
set file [open $lib]
set text [read $file]
close $file
if {![regsub {\n([ \t]*)area[ \t]*:[ \t]*[0-9.]+[ \t]*;?[ \t]*\n} $text "\n\\1area : $die_area ;\n" text]} {
    puts stderr "handoff: no area in $lib"
    exit 1
}
set file [open $lib w]
puts -nonewline $file $text
close $file

puts "handoff: wrote the $mode views at $tag of $database into $out"
