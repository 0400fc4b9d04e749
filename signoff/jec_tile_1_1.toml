include = ["signoff/jec_tile.limits.toml", "signoff/jec_tile.sources.toml"]
design = "designs/jec_tile_1_1.json"

# The patched RTL's synthesis gives the changed cones, and the ECO stage edits
# release 1.0's routed, repaired tile.
[files]
synth = "build/eco/jec_tile/synth/jec_tile.v"
def = "build/eco/jec_tile/eco/eco.def"
gds = "build/eco/jec_tile/gds/jec_tile.gds"

# ECO AGAINST RELEASE 1.0
# Release 1.0's routed tile is the start. No layer is kept, because the fill
# moves where new cells take its sites and the touched nets are routed again
# from their M1 pins up to M5.
[frozen]
start = "build/jec_tile/repair/repaired.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["eco_cell_*", "_15214_", "_15215_", "_15216_", "_15217_", "_15218_", "_15219_", "u_accumulate.context_force*", "u_accumulate.context_tau*"]
reason = "the ECO gives context_force and context_tau new cones of 23 cells (eco_cell_*) and removes the six cells of their old cones, which nothing else used"

# The static drop is fed where the top's M6 straps cross the M5 pins. The
# feed points come from the floorplan, and the committed copy must equal the
# built one.
[[rebuilt]]
committed = "signoff/jec_tile.sources.toml"
built = "build/jec_tile/floorplan/power_sources.toml"

# The change's own bounds: the two new cones of 23 cells and some room for
# repair buffers, the six cells of the old cones, nothing resized or moved,
# and the touched nets with a few that the router mends beside them
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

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
