# Setup and hold summary of a routed database on its extraction, both corners
#   SUMMARY_ODB=... SUMMARY_SPEF=PREFIX openroad -exit flow/timing_summary.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $root/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram
read_db $::env(SUMMARY_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef -corner slow $::env(SUMMARY_SPEF)_slow.spef
read_spef -corner fast $::env(SUMMARY_SPEF)_fast.spef

# One line that flow.mk reads: worst and total setup slack, worst hold slack
puts [format "summary %.3f %.3f %.3f" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
