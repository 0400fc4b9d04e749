include = ["signoff/jec_tile.limits.toml", "signoff/jec_tile.sources.toml"]
design = "designs/jec_tile_1_1.json"

# Release 1.2 keeps release 1.1's function and RTL. The spare stage adds
# spare and tie cells to release 1.1's routed, repaired tile.
[files]
synth = "build/eco/jec_tile/synth/jec_tile.v"
def = "build/spare/jec_tile/spare/spare.def"
gds = "build/spare/jec_tile/gds/jec_tile.gds"

# SPARES AGAINST RELEASE 1.1
# Release 1.1's routed tile is the start. No layer is kept, because the fill
# moves where spares take its sites and the router mends neighbours of the
# tie nets.
[frozen]
start = "build/eco/jec_tile/eco/eco.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["spare_*", "sparetie_*"]
reason = "the spare stage adds 132 spare cells (spare_*) and 24 tie cells with their nets (sparetie_*) in 12 groups, which no output reads"

# The static drop is fed where the top's M6 straps cross the M5 pins. The
# feed points come from the floorplan, and the committed copy must equal the
# built one.
[[rebuilt]]
committed = "signoff/jec_tile.sources.toml"
built = "build/jec_tile/floorplan/power_sources.toml"

# The stage's own bounds: the 156 cells of the plan, nothing removed, resized
# or moved, and the 24 tie nets with the neighbours that the router mends.
# The first 1.2 run mended 24 signal nets and no clock net, and the bound
# allows 36.
[[goal]]
figure = "cells_added"
max = 156

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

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
