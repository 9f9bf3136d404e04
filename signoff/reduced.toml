# Reduced outline: the frozen netlist in a lower north edge

[frozen]
start = "build/frozen/fieldfare_hpf.v"
keep = ["logic"]
reason = "The netlist froze with the base outline's sign-off: its synthesis with the scan chains that the base stitched, taken from the base's placed database without buffers (flow/frozen.tcl). The reduced outline implements it as it is, so its sizes, buffers and clock tree are its own, while every register and its chain position stay the base's."

# The base die's width at RTL freeze, 2,385.56 um, by the base height less
# the north strip, 1,447.04 um: 3,452,001 um2
[[goal]]
figure = "die_area_um2"
max = 3452100
