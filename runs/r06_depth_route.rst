Tree depth held to the top's global route
=========================================

Depth 5 was set from the trial counts because it came nearest the planned
20,000 cells per tile (r01). Its top then overflowed global route by 95,060
gcells after three floorplan changes (r05). The same flow was run on a
scratch copy of the design with TREE_DEPTH at 4, which halves the stream to
496 bits and the tile's pins to 822, with two SRAMs.

================================ ============= =============
Figure                           Depth 5       Depth 4
================================ ============= =============
Tile cells after synthesis       11,531        8,040
Tile core                        53.0 x 52.9   44.4 x 44.3 um
Tile signal pins                 1,334         822
Die                              416.9 x 274.3 373.7 x 239.8 um
Top placed setup slack at SS     +72.3 ps      +63.3 ps
Top global route overflow        95,060        about 330
================================ ============= =============

At depth 4 the overflow was left in one place, where the middle channel meets
the column channels beside columns 1 and 2. The nets there were half hub
registers and clock gates placed up to 50 um up the column channels, in the
fence stubs that had been sized for depth 5's larger hubs.

Depth 4 is therefore set. It is the plan's depth and gives the
specification's two SRAMs, and the review's cover for BU-1 is a global
route without overflow at the chosen depth. The tile is 8,040 cells, 60%
short of the estimate, and nothing was added.

Not checked here: global route timing at depth 4 (-113 ps, before any repair
at that stage), detailed routing of the top.
