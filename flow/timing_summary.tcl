# Setup and hold summary of a routed database on its extraction, both corners
#   SUMMARY_ODB=... SUMMARY_SPEF=PREFIX openroad -exit flow/timing_summary.tcl

set root [file normalize [file join [file dirname [info script]] ..]]

source $root/flow/corners.tcl
read_db $::env(SUMMARY_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef -corner slow $::env(SUMMARY_SPEF)_slow.spef
read_spef -corner fast $::env(SUMMARY_SPEF)_fast.spef

# One line that flow.mk reads: worst and total setup slack, worst hold
# slack, and the number of pins over their slew limit
puts [format "summary %.3f %.3f %.3f %d" [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count]]
