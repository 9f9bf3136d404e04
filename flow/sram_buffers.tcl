# Read-data buffers at the SRAM output pins

# The macro's LEF gives its output pins no diffusion area, so the antenna
# checker counts all the metal of a read-data net against the gates at its
# far end. Those nets run up to 1.7 mm on met3 to the head buffers and the
# read controls, and they were most of the 401 antenna nets of run r18 and
# most of the 2,100 diodes of run r20, whose load then broke the slew limit.
# A buffer at each output pin keeps the pin's own net a few microns long and
# drives the long wire from a cell that has diffusion. Detailed placement
# moves each buffer out of the macro's halo to the nearest free site.
set block [ord::get_db_block]
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - [ord::microns_to_dbu 5.44]}]
        } else {
            set y [expr {[$box yMax] + [ord::microns_to_dbu 2.72]}]
        }
        insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_read_buffer -net_name sram_read
        incr buffered
    }
}
utl::info FLW 985 "$buffered SRAM output pins buffered at the pin"
