Tile clock tree and global route
================================

The clock tree hangs on the tile's root gate and its eleven stage gates. Clock
wires were estimated on M5, and the SDC was read again after the tree so that
port budgets follow the mean clock arrival. Setup was repaired at SS and hold
at FF.

====== ============ =============== ========== ========= ========
Corner Mean latency Port registers  Clock slew WNS       Hold
====== ============ =============== ========== ========= ========
SS     148.0 ps     -4.4 to +3.0 ps 36.2 ps    +24.3 ps  +20.3 ps
TT     109.5 ps     -3.7 to +2.3 ps 29.9 ps    +170.6 ps +12.7 ps
FF     88.6 ps      -3.8 to +2.6 ps 27.4 ps    +237.4 ps +4.5 ps
====== ============ =============== ========== ========= ========

Hold took 1,319 buffers, mostly on the 1,245 input paths, because the tile's
inputs have no outside hold time in the budget. With plain buffers instead of
the kit's hold delay cells it took 2,213 and 77.8% utilization, so the delay
cells are allowed for that step only.

Global route on M2 to M5 ended with no overflow. Usage in the 2 um band along
the pin edge is 58% on M3 and 51% on M5; the busiest region is mid-die. With
global-route parasitics the worst setup slack falls to +5.7 ps, on the same
f4 feature path, and FF hold is +4.8 ps.

The pin edge was settled here. A wider core (55.89 x 50.22 um) that puts the
pins on every second track also routed without overflow, but it shortens the
tile, and two tile heights plus a channel carry each of the top's 1,330-wire
M6 trunks. A scratch detailed route of the square core, not part of the flow,
cleared its pin-band violations in six rounds, so the square core is kept.

The abstract LEF and one Liberty view per corner (each written with only that
corner loaded, from the SDC without driving cells) were written from the
globally routed database.

Not checked here: detailed routing in the flow, extraction, the signoff
command. The views carry global-route parasitics, not extracted ones.
