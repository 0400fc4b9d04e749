Trial: thinner M6 and M7 straps over the top
============================================

Both calls of the router on r15's layout named the same cure: fewer wires
over the tiles, wider channels, or a thinner supply. The channels are at the
specification's 12 um, so this trial, run from a copy of commit 88e2222 with
one change in flow/jec_top/pdn.tcl, doubled the pitch of the core grid's M6
straps (5.4 to 10.8 um) and M7 straps (10.8 to 21.6 um). Over a tile those are
the only layers the top routes on.

=============================== ================= =================
Figure                          r15 (committed)   Thinner straps
=============================== ================= =================
Clock tree setup, hold          +98.9, +7.0 ps    +104.1, +5.8 ps
Global route after repair       -162.2, +1.6 ps   +29.1, +9.2 ps
Global route overflow           0 edges           1 edge
Detailed route violations       11,751            3,673
Static drop, VDD and VSS        2.06%, 3.09%      2.72%, 3.18%
=============================== ================= =================

The route violations fell to a third, and the global route met timing for
the first time. The sign-off's static drop check (run alone on the trial's
layout) read 2.72% on VDD and 3.18% on VSS, against 2.06% and 3.09% for
r15's grid. Both grids miss the top's 1.5% share, and both at the same
places: the notch's inner corner and the south edge, where no bump lies
wholly on the die. The drop there is set by the feed points more than by the
M6 and M7 metal over the tiles.

The trial is not taken into the flow, since it raises a drop that already
misses its share. The next step is a grid that stays thin over the tiles,
with feed points at the notch and the south edge (pads that overhang the
die's edge, or straps from the nearest whole pads). The trial's layout was
not given the whole sign-off.
