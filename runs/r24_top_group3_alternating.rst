Top with group 3's registers alternating between its two columns, whole sign-off
================================================================================

Run r24 built the top from commit ec54e2f on the release tile, in a build
folder that held r23's floor plan: group 3's hub registers go, in pin order,
under the two columns' pins in turn, and the global route stage no longer
repairs slew and load. It was routed, given the ECO stage and the whole
sign-off.

A first pass of this placement kept the global route stage's repair of slew
and load. It found 34,986 long wires and inserted 126,246 buffers, and setup
stood at -1.1 ns after it; r23's same repair had been taken back for want of
room. That pass was stopped, the repair was taken out of the stage (its
tasks are the placement's enable tree and the ECO stage's), and the stage
was run again.

============================== ================= ===================
Figure                         r23               r24
============================== ================= ===================
Group 3 registers, col 3 / 4   664 / 123         398 / 397
Upper, lower channel fill (pl) 57.0%, 49.1%      56.9%, 49.3%
Port registers from the mean   36.3 ps           26.2 ps (placement)
Global route, after repair     +56.5, +7.4 ps    +17.3, +5.8 ps
Detailed route violations      58                57
After the ECO stage            53                7
Setup at SS (so)               not run           +125.9 ps
Hold (so)                      not run           -35.4 ps, 237 ends
Static drop (so)               not run           passes (1.5%)
Clock slew at TT (so)          not run           62.9 ps at 25 pins
Port register skew (so)        not run           passes (47 ps)
Data slews over limit (so)     not run           42 pins, 466 ps
Router markers, shorts (so)    not run           8, 4
DRC beyond stock blocks (so)   not run           M6.S.2 2
Power at TT, workload (so)     not run           106.98 mW (SRAMs est.)
============================== ================= ===================

The verdict line:

    SIGNOFF FAIL jec_top (not signed off): 23 passed; failed: ir, slack, clocks; open: routing, drc, lvs, electrical, record; not applicable: frozen, antenna, faults

ir failed only on its pending row, which no longer had a miss to hold, and
so did port skew and the output port's setup; those rows are removed.
Read from the sign-off's drop map, the worst points are 9.18 mV (1.31%, VDD)
at a clock buffer in the west band and 8.81 mV (1.26%, VSS).

The ECO stage's second detailed route took the layout from 57 to 7 router
markers in 40 minutes, but the layout still does not extract in the flow,
so the stage made no hold or slew repair on routed wires. That is where
hold (-35.4 ps on scan-in paths into the stream registers, and 236 more
endpoints) and the 42 data slews come from. The last markers are four M6
shorts at the tiles' pin edges on the upper channel's south side
(y = 171.6 um) and an end-of-line marker at tile 2's edge, whose two M6.S.2
spacing faults DRC reports.

Not run: flat timing and the hand-off views of this layout, since it does
not extract in the flow.
