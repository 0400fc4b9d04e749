include = "signoff/jec_top.limits.toml"
design = "designs/jec_top.json"

[files]
synth = "build/jec_top/synth/jec_top.v"
def = "build/jec_top/place/jec_top.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jec_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

