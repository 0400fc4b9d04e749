include = ["signoff/jec_tile.limits.toml", "signoff/jec_tile.sources.toml"]
design = "designs/jec_tile_1_1.json"

# The patched RTL's synthesis gives the changed cones, and the ECO stage edits
# release 1.0's routed, repaired tile.
[files]
synth = "build/eco/jec_tile/synth/jec_tile.v"
def = "build/eco/jec_tile/eco/eco.def"
gds = "build/eco/jec_tile/gds/jec_tile.gds"

# The static drop is fed where the top's M6 straps cross the M5 pins. The
# feed points come from the floorplan, and the committed copy must equal the
# built one.
[[rebuilt]]
committed = "signoff/jec_tile.sources.toml"
built = "build/jec_tile/floorplan/power_sources.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jec_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jec_tile_shift.sdc"]

# PORT BUDGETS
# Every tile input comes from a half hub register and every output goes to one
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# MACROS OF THE BENCH
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
