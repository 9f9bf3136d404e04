#!/bin/sh
# Frozen netlist from the base's placed database: frozen.tcl BASE.odb OUTDIR \
FROZEN_FROM="$1" FROZEN_DIR="$2" exec openroad -exit -no_init -no_splash -threads 4 "$0"

set root [file normalize [file join [file dirname [info script]] ..]]
set source $::env(FROZEN_FROM)
set out $::env(FROZEN_DIR)
set chain_source [file join [file dirname $source] scan_chains.txt]
foreach path [list $source $chain_source] {
    if {![file readable $path]} {
        utl::error FLW 990 "no $path to derive the frozen netlist from"
    }
}
file mkdir $out

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $root/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $source
set block [ord::get_db_block]

# Buffers
# Placement and repair buffers go, so that the file holds the logic alone.
# The chains' shift enable buffers stay: the repair would otherwise drive all
# SCE pins from one net, which once came out as a daisy chain of buffers
# some 20 ns long.
set enable_buffers [get_cells scan_enable_buffer_*]
if {[llength $enable_buffers] != 16} {
    utl::error FLW 991 "expected 16 shift enable buffers, found [llength $enable_buffers]"
}
set_dont_touch $enable_buffers
set before [llength [$block getInsts]]
remove_buffers
unset_dont_touch $enable_buffers

# remove_buffers also keeps the buffers beside a dont_touch cell, here the
# repeaters from scan_en to the enable buffers, so those go by name. Given
# no name at all it would strip every buffer.
set repeaters {}
foreach inst [$block getInsts] {
    if {[regexp {__(buf|bufbuf|clkbuf)_} [[$inst getMaster] getName]] && ![string match scan_enable_buffer_* [$inst getName]]} {
        lappend repeaters [$inst getName]
    }
}
if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
}
if {[llength [get_cells -quiet scan_enable_buffer_*]] != 16} {
    utl::error FLW 998 "the shift enable buffers were removed"
}
utl::info FLW 992 "[expr {$before - [llength [$block getInsts]]}] buffers removed"

# Chains as they stand in the netlist, from each scan_in to its scan_out
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    return NULL
}
set traced {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    while {[set flop [scan_load $net]] ne "NULL"} {
        lappend traced [list $chain $position [$flop getName]]
        set net [[$flop findITerm Q] getNet]
        incr position
    }
    if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] "scan_out\[$chain\]"] < 0} {
        utl::error FLW 993 "chain $chain does not end on scan_out\[$chain\] after $position flops"
    }
}

# Against the base's own chain file
set file [open $chain_source]
set listed {}
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign [regexp -all -inline {\S+} $line] chain position clock name
    lappend listed [list $chain $position $name]
}
close $file
if {$traced ne $listed} {
    set index 0
    while {[lindex $traced $index] eq [lindex $listed $index]} { incr index }
    utl::error FLW 994 "the netlist's chains differ from $chain_source at entry $index: {[lindex $traced $index]} against {[lindex $listed $index]}"
}
utl::info FLW 995 "[llength $traced] flops on 16 chains, in the base's order"

# Output
# Each file is replaced only when its content changes, so that its date says
# when the frozen netlist last changed and make leaves the reduced outline alone.
proc replace_if_changed {temporary path} {
    if {[file exists $path]} {
        set old [open $path rb]
        set new [open $temporary rb]
        set same [expr {[read $old] eq [read $new]}]
        close $old
        close $new
        if {$same} {
            file delete $temporary
            utl::info FLW 996 "$path is unchanged"
            return
        }
    }
    file rename -force $temporary $path
    utl::info FLW 997 "wrote $path"
}

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} { lappend physical [$master getName] }
    }
}
set netlist [file join $out fieldfare_hpf.v]
write_verilog -remove_cells $physical $netlist.tmp
replace_if_changed $netlist.tmp $netlist

set chains [file join $out scan_chains.txt]
file copy -force $chain_source $chains.tmp
replace_if_changed $chains.tmp $chains
