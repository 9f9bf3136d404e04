# Slow and fast corners, the SRAM's run-time view in both

set views [file normalize [file join [file dirname [info script]] ../build/views]]
define_corners slow fast
foreach {corner library} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
    read_liberty -corner $corner $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
