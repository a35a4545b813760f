# The bump file holds the drop's feed points, written by make bump-sources.
include = ["signoff/fortepiano_ifc.limits.toml", "signoff/fortepiano_ifc.bumps.toml"]
design = "design.json"
patience = 4

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[vars]
power_run = "test=workload"
power_from = "sym3_start_ns"
power_to = "sym3_end_ns"

[files]
synth = "build/fortepiano_ifc/1_synth.v"
odb = "build/fortepiano_ifc/final.odb"
gds = "build/fortepiano_ifc/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/fortepiano_ifc.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/fortepiano_ifc.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "ifc_carrier"
lef = "build/ifc_carrier/abstract/ifc_carrier.lef"
gds = "build/ifc_carrier/final.gds"
lib = { slow = "build/ifc_carrier/abstract/ifc_carrier_ss.lib", typical = "build/ifc_carrier/abstract/ifc_carrier_tt.lib", fast = "build/ifc_carrier/abstract/ifc_carrier_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Chain i leaves carrier n for carrier n + 1 through a lockup latch, which the
# synthesized netlist does not have, so the scan inputs of carriers 1 to 3 are
# held in the comparison. The partitions read them only with scan_en high.
[[inserted]]
hold = { "u_carrier1/scan_in*" = 0, "u_carrier2/scan_in*" = 0, "u_carrier3/scan_in*" = 0 }
stage = "layout"
reason = "the flow puts a lockup latch (DLLx1) between each carrier's scan_out and the next carrier's scan_in when it stitches the chains"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_u_carrier*"]
reason = "the 32 lockup latches (DLLx1) that the flow places behind each carrier's eight scan outputs, on the ungated clk"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY (00) and SLVERR (10), so bit 0 of both responses is always zero"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "only full-word writes are supported and the interface ignores wstrb"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and are synchronized in their own clock"

# The drop is judged on symbol 3, where all four projection arrays run with
# ingest, the heaviest sustained draw.
# scripts/power_ratios.sh sets the run and window of each load with -D.
[power]
mode = "func"
corner = "SS"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
