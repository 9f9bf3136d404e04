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
reason = "scan flops replace the RTL's flops at the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# Scan ports in functional mode carry nothing, since scan_en = 0 deselects
# every SCD pin; the tester times them like the cluster inputs and the
# serializer outputs
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 5.0]
