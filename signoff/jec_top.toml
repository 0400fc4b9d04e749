include = ["signoff/jec_top.limits.toml", "signoff/jec_top.sources.toml"]
design = "designs/jec_top.json"

[files]
synth = "build/jec_top/synth/jec_top.v"
def = "build/jec_top/repair/repaired.def"
gds = "build/jec_top/gds/jec_top.gds"

# The static drop is fed at the bumps only. Their feed points come from the
# floorplan, and the committed copy must equal the built one.
[[rebuilt]]
committed = "signoff/jec_top.sources.toml"
built = "build/jec_top/floorplan/power_sources.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jec_top_shift.sdc"]

# SHIFT MODE PORTS
# The specification budgets the ports in functional mode. In shift mode both
# clocks run at 10 ns and the same budgets are kept.
[[timing.port]]
name = ["cand_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.329]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

# SCAN PORTS
# Scan data has no functional use. A tester drives it at most 2.5 ns off the
# edge in shift mode, and a nominal 0.1 ns is kept in functional mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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

# The tile is hardened on its own and placed sixteen times.
[[macro]]
name = "jec_tile"
lef = "build/jec_tile/abstract/jec_tile.lef"
gds = "build/jec_tile/gds/jec_tile.gds"
lib = { slow = "build/jec_tile/abstract/jec_tile_slow.lib", typical = "build/jec_tile/abstract/jec_tile_typical.lib", fast = "build/jec_tile/abstract/jec_tile_fast.lib" }

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

