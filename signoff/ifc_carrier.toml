include = "signoff/ifc_carrier.limits.toml"
design = "designs/ifc_carrier.json"
patience = 3

[vars]
power_run = "test=workload"
power_from = "sym3_start_ns"
power_to = "sym3_end_ns"

[files]
synth = "build/ifc_carrier/1_synth.v"
odb = "build/ifc_carrier/final.odb"
gds = "build/ifc_carrier/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ifc_carrier.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ifc_carrier.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The result banks belong to the top, whose RTL the partition's bench runs in.
[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# Port budgets of the partition. The streams come straight from the top's pins
# and keep the top's 380 ps. Every other port is registered on both sides, one
# wire and a full cycle, and takes the same 380 ps, which leaves room for the
# top's clock-to-output and the wire across the channel.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# The drop is judged on symbol 3, where the projection array runs with ingest.
# scripts/power_ratios.sh sets the run and window of each load with -D.
[power]
mode = "func"
corner = "SS"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
