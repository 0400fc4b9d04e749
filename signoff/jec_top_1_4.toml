include = ["signoff/jec_top.limits.toml", "signoff/jec_top.sources.toml"]
design = "designs/jec_top_1_4.json"

# Release 1.4 changes when the top's commit channel may send its first
# request after a reset of both domains. The ECO stage edits release 1.3's
# routed top, which takes the 1.2 tile.
[files]
synth = "build/release_1_4/jec_top/synth/jec_top.v"
def = "build/release_1_4/jec_top/eco/eco.def"
gds = "build/release_1_4/jec_top/gds/jec_top.gds"

# ECO AGAINST RELEASE 1.3
# Release 1.3's top DEF is the start. The ports, pins and outline are kept.
[frozen]
start = "build/release_1_3/jec_top/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO stage replaces the cones of the changed registers with new cells, puts a five-flop reset history and the flag of a long reset of both domains in place of the three-flop quiet counter, and drops the dead logic"

# The stage's own bounds (the plan, section Release 1.4 ECO). Added: the 52
# cells of the new cones and the six new registers, with up to 10 buffers of
# the repair at placement. Removed: the old cones' dead cells (19 in the 1.4
# development run), the three flops of the quiet counter, and 3 more.
# Rerouted: the 98 touched nets with their neighbours, which the router took
# up at 0.72 a touched net in release 1.3, so 169, and about 15% over that.
# No start cell is moved or resized.
[[goal]]
figure = "cells_added"
max = 68

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 195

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

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Single bits cross through jec_sync_bit, and
# the payload of a commit or switch is held until the handshake is back at
# rest.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.commit_request", "u_core_status.busy_flag", "u_core_status.event_flag",
        "u_core_status.event_sync[*].u_sync_flag.stage2", "u_rotation.commit_acknowledge"]
reason = "level or held flags into two-flop synchronizers: the request and acknowledge of the commit handshake, BUSY and the event flags with their acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.switch_ensemble"]
to = ["u_rotation.u_sync_active.stage1"]
reason = "the ensemble of the last switch sent, which changes only when a switch request rises, into the synchronizer that a core reset loads IN_USE from"

[[crossing]]
scheme = "reset"
from = ["u_core_status.core_reset_flag"]
modes = ["func"]
reason = "the registered core reset, read by the fabric as STATUS.CORE_RESET and by a fabric reset to tell a reset of both domains, through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.commit_buffer", "u_ahb_slave.commit_macro", "u_ahb_slave.commit_address",
        "u_ahb_slave.staging[*].lanes[*].lane_word", "u_ahb_slave.commit_switch", "u_ahb_slave.switch_ensemble"]
to = ["u_tree_ram.*", "u_rotation.write_strobe", "u_rotation.in_use"]
gated_by = ["u_rotation.u_sync_request.stage2"]
reason = "the payload of a commit or switch (buffer, macro, address, data, the switch flag and its ensemble) is held from the request's rise until the synchronized acknowledge has fallen, and is read only in the cycle that the synchronized request opens: the SRAMs in the write strobe that it starts, the strobe and IN_USE at the edge that takes it"

# CONSTANT AND UNREAD PORTS
# No register has a bit set in these places, and unused register bits read 0.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[5]", "ahb_hrdata[6]", "ahb_hrdata[7]", "ahb_hrdata[9]", "ahb_hrdata[10]", "ahb_hrdata[11]",
         "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[17]", "ahb_hrdata[19]",
         "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[28]",
         "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "register bits that read 0 in every register: ID has 0 there and CTRL, STATUS and ERROR use bits 0 to 4"

# A transfer is NONSEQ or SEQ exactly when HTRANS[1] is set, and the slave
# serves both alike.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only HTRANS[1] is read"

# CLOCK GATES IN RESET
# The stream register's word has no reset and is reloaded before use, so the
# ports cannot show a gate that stays shut in reset. This bench watches the
# core's gates at their cells instead.
[[extra_bench]]
top = "jec_gate_reset_tb"
files = ["models/fakeram7_64x256.sv", "tests/jec_gate_reset_tb.sv"]

# SRAM WRITES ACROSS A CORE RESET
# A commit write whose handshake a core reset meets shows at no port in a
# simulation without delays. This bench watches the SRAMs' pins at every write
# edge instead, which also works on a flattened netlist. Its check of the
# fabric's request reads the RTL's hierarchy and is left out here; make
# release-commit-write runs it on the RTL.
[[extra_bench]]
top = "jec_commit_write_tb"
files = ["models/fakeram7_64x256.sv", "build/release_1_4/source/tests/jec_commit_write_tb.sv"]
defines = ["JEC_NETLIST"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The tile is hardened on its own and placed sixteen times.
[[macro]]
name = "jec_tile"
lef = "build/spare/jec_tile/abstract/jec_tile.lef"
gds = "build/spare/jec_tile/gds/jec_tile.gds"
lib = { slow = "build/spare/jec_tile/abstract/jec_tile_slow.lib", typical = "build/spare/jec_tile/abstract/jec_tile_typical.lib", fast = "build/spare/jec_tile/abstract/jec_tile_fast.lib" }
report = "build/signoff/jec_tile_1_2/report.json"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

