# Loads a routed database for the report scripts in this folder: the slow
# corner's libraries, the database, the functional SDC (or REPORT_SDC) and
# the slow extraction REPORT_SPEF; fails on a missing input

set root [file normalize [file join [file dirname [info script]] ../..]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $root/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set sdc [expr {$::env(REPORT_SDC) eq "" ? "$root/constraints/func.sdc" : $::env(REPORT_SDC)}]
foreach file [list $::env(REPORT_ODB) $::env(REPORT_SPEF) $sdc $sram] {
    if {$file eq "" || ![file readable $file]} {
        puts "FAIL  missing input '$file'"
        exit 1
    }
}

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram
read_db $::env(REPORT_ODB)
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(REPORT_SPEF)
