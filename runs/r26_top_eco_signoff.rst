Top routed clean, with the ECO stage's long-wire split, whole sign-off
======================================================================

Run r26 built the top from the clock tree stage on, from r25's floor plan
and placement (commit c6bb81a for the tree, c50ed52 for the ECO stage), in
the build folder of r24 with the release tile. The tree builder now drives
every leaf cluster with a BUFx6f and balances the tree with it, in place of
r25's swap after the tree. The ECO stage reads the constraints again on the
extracted wires, splits the long trunk wires near the slew limit, and
repairs hold and setup on the routed layout without the router's own slew
repair.

The route closed with no violation, the first since r18, and the layout
extracted. On the extracted wires, 71 pins read over 288 ps (90% of the
320 ps limit), up to 411 ps, at the far ends of trunk nets that run from
the south margin through a column channel to two or three hub groups in
the lower channel. Their drivers are BUFx16f with 20 to 60 ps of slew of
their own, so the wire's resistance sets the slew. The stage buffered those
61 nets alone along their own trees (168 buffers, then 17 more on 3 nets
in a second round) and routed them again.

Two trials on r26's routed database came first. The router's own repair of
slew and load, with a tenth of each limit in hand, counted 5,204 pins at or
over its limits where the timer read 28 over 320 ps, and its rounds took
setup from +143.6 to +0.7 ps before the trial was stopped. The same repair
limited to the 61 nets but free to use any buffer chose BUFx3 repeaters for
100 um wires and left setup at -22.3 ps before the hold and setup round.

============================== ================= ===================
Figure                         r24               r26
============================== ================= ===================
Global route before repair     -97.3, -14.9 ps   -82.4, -46.2 ps
Global route after repair      +17.3, +5.8 ps    +105.4, +5.4 ps
Global route overflow          0                 0
Detailed route violations      57                0
After the ECO stage            7                 0
Flow setup, hold (extracted)   not extracted     +62.8, +8.3 ps
Setup at SS (so)               +125.9 ps         +62.8 ps
Hold (so)                      -35.4 ps          +6.2 ps (FF)
Clock slew at TT (so)          62.9 ps, 25 pins  59.2 ps, none over
Port register skew (so)        passes            39.4 ps (47.05)
Data slews over 320 ps (so)    42, worst 466 ps  0, worst 285 ps
Static drop (so)               1.31%, 1.26%      1.34%, 1.18%
Router markers, shorts (so)    8, 4              0, 0
DRC beyond stock blocks (so)   M6.S.2 2          none
Power at TT, workload (so)     106.98 mW         106.78 mW
============================== ================= ===================

The whole sign-off (not --release) on this layout:

    SIGNOFF FAIL jec_top (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical, levels; open: record; not applicable: frozen, antenna, faults

routing, drc, lvs, slack, clocks and electrical failed only on pending rows
that had no miss left, which are removed. levels failed because no run of
the tile's own had judged the tile's GDS in this build folder: the tile's
run on it then gave

    SIGNOFF PASS jec_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

and the top's run again, with ``--record``, wrote its row to
runs/signoff.csv:

    SIGNOFF PASS jec_top: 30 passed; not applicable: frozen, antenna, faults, record

The sign-off's power figure includes the SRAMs at their typical-only model
and each tile at its own run's power, so it is an estimate.

The margins are small in three places: clock slew 59.2 ps against 60 ps at
TT, hold +6.2 ps at FF, and port skew 39.4 against 47.05 ps.

Flat timing (make top-flat) on the routed, extracted top, both netlists
with every tile's parasitics:

====== ====== ============ ============ =================================
Mode   Corner Setup        Hold         Worst inside the tiles
====== ====== ============ ============ =================================
func   SS     +19.6 ps     +18.5 ps     setup +19.6 ps (tile 13)
shift  SS     +177.8 ps    +18.5 ps     hold +22.1 ps (tile 2)
func   FF     not judged   +7.9 ps      hold +8.7 ps (tile 1)
shift  FF     not judged   +7.9 ps      hold +8.7 ps (tile 1)
====== ====== ============ ============ =================================

The project's own checks (make checks) passed on this build: four-state
outputs, the tile's gated clocks and proofs, the scan shift of all 24
chains, the targets, the fence check and the power ratios. Standard-cell
power at TT on the routed, extracted top with each tile's own parasitics,
from the bench's runs:

=========== ========= ======== ========================================
Run         Power     Ratio    With the SRAMs (estimate)
=========== ========= ======== ========================================
workload    91.84 mW  100%     SRAMs 6.93 mW
quarter     31.66 mW  34.47%   39.07%
idle        1.73 mW   1.88%    7.80% (SRAMs 5.98 mW)
=========== ========= ======== ========================================

The hand-off views (make top-views) were built from this layout: GDS, LEF,
pin list, netlists with and without supplies, SPEF, timing models at SS, TT
and FF, and the SDC of each mode.
