include = "signoff/fortepiano_ifc.limits.toml"
design = "design.json"
patience = 4

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and are synchronized in their own clock"

# The drop is judged on symbol 3, where all four projection arrays run with
# ingest, the heaviest sustained draw.
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
from_ns = "sym3_start_ns"
to_ns = "sym3_end_ns"
