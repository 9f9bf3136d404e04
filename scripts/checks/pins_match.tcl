#!/bin/sh
# Pins of the reduced outline against the base, and of both against their pin files: pins_match.tcl BASE.odb REDUCED.odb \
BASE_ODB="$1" REDUCED_ODB="$2" exec openroad -exit -no_init -no_splash -threads 1 "$0"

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

# {name {edge layer xmin ymin xmax ymax}} for every signal pin, with the
# edge found from the die side that the pin touches
proc pin_table {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set die [$block getDieArea]
    set table [dict create]
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $shapes] != 1} {
            dict set table [$port getName] [list unplaced {*}[lindex $shapes 0]]
            continue
        }
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {$x0 == [$die xMin]} {
            set edge west
        } elseif {$x1 == [$die xMax]} {
            set edge east
        } elseif {$y1 == [$die yMax]} {
            set edge north
        } elseif {$y0 == [$die yMin]} {
            set edge south
        } else {
            set edge inside
        }
        dict set table [$port getName] [list $edge $layer $x0 $y0 $x1 $y1]
    }
    return [list $table [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$db getDbuPerMicron]]
}

foreach name {BASE_ODB REDUCED_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "MISS  no database for $name: [expr {[info exists ::env($name)] ? $::env($name) : {none given}}]"
        exit 1
    }
}
lassign [pin_table $::env(BASE_ODB)] base base_x0 base_y0 base_x1 base_y1 dbu
lassign [pin_table $::env(REDUCED_ODB)] reduced reduced_x0 reduced_y0 reduced_x1 reduced_y1
set drop [expr {$base_y1 - $reduced_y1}]
puts [format "die: base %.3f x %.3f um, reduced %.3f x %.3f um, north edge %.3f um lower" \
    [expr {($base_x1 - $base_x0) / double($dbu)}] [expr {($base_y1 - $base_y0) / double($dbu)}] \
    [expr {($reduced_x1 - $reduced_x0) / double($dbu)}] [expr {($reduced_y1 - $reduced_y0) / double($dbu)}] \
    [expr {$drop / double($dbu)}]]
verdict [expr {$base_x0 == $reduced_x0 && $base_x1 == $reduced_x1 && $base_y0 == $reduced_y0}] \
    "die keeps its west, east and south edges"

# Every port is placed on an edge in both
set names [lsort [dict keys $base]]
verdict [expr {$names eq [lsort [dict keys $reduced]]}] "both databases have the same [llength $names] signal ports"
foreach name $names {
    foreach {variant table} [list base $base reduced $reduced] {
        if {[dict exists $table $name] && [lindex [dict get $table $name] 0] in {unplaced inside}} {
            verdict 0 "$name is not one placed pin on the die edge in the $variant database"
        }
    }
}

# West and east pins: the same shape on the same layer
foreach edge {west east south} {
    set count 0
    set moved 0
    foreach name $names {
        set pin [dict get $base $name]
        if {[lindex $pin 0] ne $edge} continue
        incr count
        if {![dict exists $reduced $name] || [dict get $reduced $name] ne $pin} {
            incr moved
            set other [expr {[dict exists $reduced $name] ? [dict get $reduced $name] : "missing"}]
            puts "MISS  $edge pin $name: base {$pin}, reduced {$other}"
        }
    }
    if {$edge eq "south" && $count == 0} continue
    verdict [expr {$count > 0 && $moved == 0}] "$count $edge pins at exactly the base's coordinates and layer ($moved differ)"
}

# North pins: the same order and x, the same layer, y lower by the drop of
# the north edge
set base_north {}
set reduced_north {}
foreach name $names {
    set pin [dict get $base $name]
    if {[lindex $pin 0] eq "north"} { lappend base_north [list $name [lindex $pin 2]] }
    if {[dict exists $reduced $name] && [lindex [dict get $reduced $name] 0] eq "north"} {
        lappend reduced_north [list $name [lindex [dict get $reduced $name] 2]]
    }
}
set base_order [lmap pin [lsort -integer -index 1 $base_north] {lindex $pin 0}]
set reduced_order [lmap pin [lsort -integer -index 1 $reduced_north] {lindex $pin 0}]
verdict [expr {[llength $base_order] > 0 && $base_order eq $reduced_order}] \
    "[llength $base_order] north pins in the same order from the west"
set moved 0
foreach name $base_order {
    lassign [dict get $base $name] edge layer x0 y0 x1 y1
    set want [list north $layer $x0 [expr {$y0 - $drop}] $x1 [expr {$y1 - $drop}]]
    if {![dict exists $reduced $name] || [dict get $reduced $name] ne $want} {
        incr moved
        set other [expr {[dict exists $reduced $name] ? [dict get $reduced $name] : "missing"}]
        puts "MISS  north pin $name: expected {$want}, reduced {$other}"
    }
}
verdict [expr {[llength $base_order] > 0 && $moved == 0}] \
    "[llength $base_order] north pins keep their x offset and layer and move down with the edge ($moved differ)"

# Each database against its committed pin file: every signal port once, at
# the listed layer and centre
set root [file normalize [file join [file dirname [info script]] ../..]]
foreach {variant table} [list base $base reduced $reduced] {
    set path [file join $root flow/pins/fieldfare_hpf_$variant.pins]
    if {![file readable $path]} {
        verdict 0 "no pin file $path"
        continue
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set listed {}
    set moved 0
    foreach line $lines {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign [regexp -all -inline {\S+} $line] edge index name layer x y
        lappend listed $name
        if {![dict exists $table $name]} {
            incr moved
            puts "MISS  $name of $path is not a placed pin of the $variant database"
            continue
        }
        lassign [dict get $table $name] have_edge have_layer x0 y0 x1 y1
        if {$have_edge ne $edge || $have_layer ne $layer || \
            $x0 + $x1 != 2 * round($x * $dbu) || $y0 + $y1 != 2 * round($y * $dbu)} {
            incr moved
            puts "MISS  $variant pin $name: file {$edge $layer $x $y}, database {[dict get $table $name]}"
        }
    }
    verdict [expr {[lsort $listed] eq [lsort [dict keys $table]]}] \
        "[llength $listed] pins in [file tail $path] for [dict size $table] signal ports of the $variant database"
    verdict [expr {[llength $listed] > 0 && $moved == 0}] \
        "$variant pins at the edge, layer and centre of [file tail $path] ($moved differ)"
}

exit [expr {$misses ? 1 : 0}]
