# Reduced outline: the frozen base netlist in a lower north edge

[frozen]
start = "build/flow-base/results/sky130hd/fieldfare_hpf/base/1_2_yosys.v"
keep = ["logic"]
reason = "the netlist froze with the base outline; placement, tree and routing are redone for the reduced outline"
