Top with straps at every rail end and the channel fill counted after the buffers
================================================================================

This run built the top from the release build's tile in the working tree
(trial), after commit fd6474b, with five changes: the M5 straps of the bands
and channels at 5.832 um, a tenth of the column pitch, with one more strap of
each rail near the far edge of every column channel; the output stage fenced
between column 2's tiles and the notch edge; the hub registers' output
buffers taken off before the channel fill is counted; clock leaves of 12
registers within 20 um; and a port register balance that keeps only steps
that help. It was routed and given the ECO stage, and its static drop was
judged by the sign-off command (``--only ir``).

============================== ================= ===================
Figure                         r19 (release)     r20
============================== ================= ===================
Upper, lower channel fill (pl) 45.5%, 37.4%      57.7%, 49.6%
Registers under pins, stubs    2,176, 1,810      3,897, 1,656
Clock tree buffers             1,001             1,163
Global route, before repair    +4.1, -115.4 ps   -172.3, -69.9 ps
Global route, after repair     +50.8, +5.8 ps    +15.0, -14.5 ps
M7 use at global route         41.1%             41.6%
Detailed route violations      76                376
After the ECO stage            73                122 (not extracted)
Static drop VDD (so)           1.78%, 12.5 mV    1.80%, 12.6 mV
Static drop VSS (so)           2.16%, 15.1 mV    1.35%, 9.4 mV
============================== ================= ===================

The drop's lines:

    fail drop/VDD: 1.8023 % (at most 1.5), 12.6 mV at clkbuf_leaf_29__09648_ (146.259, 9.45)

The column-channel hot spots are gone, and VSS passes. VDD now peaks in the
south margin's top row, just below the tiles' halo, along x = 130 to 200 um:
the drop there climbs from 4 mV at y = 5 um to 12.6 mV at y = 9.45 um at
every x, because that row's nearest VDD strap on M6 lies 4.4 um below it,
and clock and repair buffers crowd the margin. The next floor plan gives
each rail an M6 strap beside every tile row's edge.

The route is worse than r19's. Its violations sit at the tiles' pin edges
beside group 3 (x 260 to 300 um, about 165), and beside groups 1 and 2 of
both channels, mostly shorts on M7. Wire on M7 of the nets to tile pins
against r18, which routed clean:

============================== ========== ==========
Tiles of the net               r18 um     r20 um
============================== ========== ==========
6, 7 (group 1, upper)          3,142      20,146
4, 5 (group 1, lower)          2,495      17,413
12, 14 (group 3, column 3)     7,454      17,492
10, 11 (group 2, upper)        1,833      12,393
============================== ========== ==========

Two causes were found in the layout. Group 1's fences hold the trunks'
isolation gates, which took a sixth of the row channel, so 174 and 191 of
its registers stayed in the stubs, some with their inverters 58 um from the
pins (net _13669_ runs up M7 from y = 125.6 to 183 um). And group 3's
registers, which drive the same pin of tiles in two columns, stood in the
middle between the two pins, all 795 in one 46 um stretch of the lower
channel. The next placement moves the isolation gates to the stubs, lets
the registers whose pins lie far from the stubs take the channel first, and
puts group 3's under the nearer pin.

Trial r21 kept the placer's output buffers of group 3 beside the two
columns' pins instead. Its global route left overflow beside group 3 (6
gcells at x 270 to 288 um) and -39.3 ps of setup after repair, so it was
stopped there.

Not run: the rest of the sign-off, since the layout does not extract.
