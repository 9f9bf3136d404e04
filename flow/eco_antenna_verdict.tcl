# Whether an ECO round's database may be taken on its antenna check, run by
# flow/eco_round.sh once the round's session has ended on its own
#   tclsh flow/eco_antenna_verdict.tcl OUT
# OUT is the round's database. The round's session (flow/eco.tcl) leaves
# beside it OUT.antenna_input.rpt, OpenROAD's check_antennas report on the
# round's input, OUT.antenna_written.rpt, the same check on the database
# last written, and OUT.antenna with the nets that each check counted
# ("input N", "written M").
#
# The database may be taken only when every antenna net of its check is an
# antenna net of its input's: a round must not fail an antenna check that
# its input passed. Exit status 0 when it may be taken, 1 when a net is
# new, 2 when it cannot be judged (a file missing, an unparsed line, or a
# report whose nets differ in number from its check's count). One line on
# stdout says which.

source [file join [file dirname [info script]] eco_antenna.tcl]

proc verdict_fail {status text} {
    puts $text
    exit $status
}

if {[llength $argv] != 1} {
    verdict_fail 2 "antenna verdict: usage: tclsh eco_antenna_verdict.tcl OUT"
}
set out [lindex $argv 0]

set counts [dict create]
if {[catch {open $out.antenna} summary]} {
    verdict_fail 2 "antenna verdict: no $out.antenna"
}
foreach line [split [string trim [read $summary]] \n] {
    if {![regexp {^(input|written) ([0-9]+)$} $line -> key value]} {
        close $summary
        verdict_fail 2 "antenna verdict: unparsed line in $out.antenna: $line"
    }
    dict set counts $key $value
}
close $summary

set nets [dict create]
foreach key {input written} {
    if {![dict exists $counts $key]} {
        verdict_fail 2 "antenna verdict: $out.antenna has no $key count"
    }
    set report $out.antenna_$key.rpt
    if {![file exists $report]} {
        verdict_fail 2 "antenna verdict: no $report"
    }
    if {[catch {eco_antenna::violations $report} pairs]} {
        verdict_fail 2 "antenna verdict: $report: $pairs"
    }
    set names [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
    if {[llength $names] != [dict get $counts $key]} {
        verdict_fail 2 "antenna verdict: $report names [llength $names] nets, its check counted [dict get $counts $key]"
    }
    dict set nets $key $names
}

set new {}
foreach name [dict get $nets written] {
    if {$name ni [dict get $nets input]} {
        lappend new $name
    }
}
set figures "antenna nets [dict get $counts input] in its input, [dict get $counts written] in its database"
if {[llength $new]} {
    verdict_fail 1 "$figures, [llength $new] not in its input: [join $new {, }]"
}
puts "$figures, none new"
exit 0
