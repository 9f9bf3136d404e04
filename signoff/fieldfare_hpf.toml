# Sign-off of fieldfare_hpf; run with -D variant=reduced for the reduced outline
include = ["signoff/fieldfare_hpf.limits.toml", "signoff/$variant.toml"]
name = "fieldfare_hpf-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow-$variant/results/sky130hd/fieldfare_hpf/$variant/1_2_yosys.v"
odb = "build/flow-$variant/results/sky130hd/fieldfare_hpf/$variant/6_final.odb"
gds = "build/flow-$variant/results/sky130hd/fieldfare_hpf/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "The SRAM's typical view limits address and mask slew to 0.04 ns, the end of its characterized table, which no kit cell drives at the slow corner. These pins are held to the SDC's 0.75 ns design limit instead."

# Crossings between core_clk and dl_clk, and the asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through a reset synchronizer in core_clk and another in dl_clk"

[[crossing]]
scheme = "synchroniser"
from = ["dl_rst_n"]
modes = ["func"]
reason = "downlink reset pin, synchronized into dl_clk by two flops and used there as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_downlink_fifo/write_gray*"]
reason = "Gray-coded FIFO write pointer from dl_clk, synchronized into core_clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_downlink_rx/u_downlink_reset_sync.data_out*"]
reason = "downlink reset status from dl_clk, synchronized into core_clk to flag the open frame"

[[crossing]]
scheme = "qualified"
from = ["u_downlink_fifo/storage*"]
reason = "FIFO entries written in dl_clk and read by core_clk only once the synchronized write pointer covers them"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so the pin drives every flop's reset directly and the tester times it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops at the base's floorplan and the chains are stitched after its placement; the reduced outline implements that netlist with the base's chains; the RTL ties scan_out low"

# Scan ports in functional mode carry nothing, since scan_en = 0 deselects
# every SCD pin; the tester times them like the cluster inputs and the
# serializer outputs
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 5.0]

# Reserved input bits
[[allow]]
what = "unread_input"
names = [
    "cl_data[19]", "cl_data[20]", "cl_data[21]", "cl_data[22]", "cl_data[51]", "cl_data[52]", "cl_data[53]", "cl_data[54]",
    "cl_data[83]", "cl_data[84]", "cl_data[85]", "cl_data[86]", "cl_data[115]", "cl_data[116]", "cl_data[117]", "cl_data[118]",
    "cl_data[147]", "cl_data[148]", "cl_data[149]", "cl_data[150]", "cl_data[179]", "cl_data[180]", "cl_data[181]", "cl_data[182]",
    "cl_data[211]", "cl_data[212]", "cl_data[213]", "cl_data[214]", "cl_data[243]", "cl_data[244]", "cl_data[245]", "cl_data[246]",
    "cl_data[275]", "cl_data[276]", "cl_data[277]", "cl_data[278]", "cl_data[307]", "cl_data[308]", "cl_data[309]", "cl_data[310]",
    "cl_data[339]", "cl_data[340]", "cl_data[341]", "cl_data[342]", "cl_data[371]", "cl_data[372]", "cl_data[373]", "cl_data[374]",
    "cl_data[403]", "cl_data[404]", "cl_data[405]", "cl_data[406]", "cl_data[435]", "cl_data[436]", "cl_data[437]", "cl_data[438]",
    "cl_data[467]", "cl_data[468]", "cl_data[469]", "cl_data[470]", "cl_data[499]", "cl_data[500]", "cl_data[501]", "cl_data[502]",
]
reason = "Bits 22:19 of each port's cluster word are reserved on input and replaced by the port number in the ingress (Fieldfare-HPF Interface Specification, section Cluster word), so the 64 pins are never read."
