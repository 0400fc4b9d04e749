Top scan chains and global route at depth 5
===========================================

Scan was added to the top as in the tile: flops swapped for SDFH scan flops
after the floorplan, chains stitched by placement after global placement.
Chains 16 to 22 hold 1,629 or 1,630 core flops each and chain 23 holds the
582 fabric flops. Each synchronizer's two stages enter a chain as a pair, so
no chain ends on a first stage. The 1,326 buffers that placement had put on
scan_en were replaced by a 4-level tree of 585 buffers.

Placed timing at SS stayed within the target::

  Worst setup slack 72.3 ps, total negative slack 0.0 ps
  Worst hold slack 15.7 ps
  shift mode: worst setup 98.9 ps, worst hold 15.7 ps

Global route (signals on M2 to M7) overflowed, which leaves review finding
BU-1 open at depth 5. The overflow sat mostly on the vertical layers over the
tiles within about 20 um of each row channel and in the column channels: the
half hubs' local wiring and the 1008-bit trunks did not fit the 12 um
channels, and their detours took the only vertical layer over the tiles, M7.

======================================== ====== ======= ====== ====== ====== ====== =======
Floorplan                                M2     M3      M4     M5     M6     M7     Total
======================================== ====== ======= ====== ====== ====== ====== =======
10 um column channels, half-height stubs 19,579 113,560 20,480 93,161 19,648 87,486 353,914
12 um columns, full stubs, placed gates  8,802  24,820  9,447  26,474 6,808  18,709 95,060
======================================== ====== ======= ====== ====== ====== ====== =======

The second row keeps three changes: column channels of 11.772 um, half hub
fences that take the near half of the column channels over the whole tile
height, and the trunk isolation gates placed in the group 1 fences (one had
been placed in the north margin and pulled the trunk across the tiles).
Fencing the stream and input registers, one trunk driver for each channel,
routability-driven placement and lower placement densities all made the
overflow worse. Halving the M6 and M7 power straps cut it by about a
quarter but raised the IR drop to 2.10% against the top's 1.5%, so the grid
was kept.

Flat timing of the top with the routed tiles (depth 5): setup into the tiles
+279.9 ps and out of them +313.7 ps at SS, hold +64.2 and +70.0 ps at FF.

Not checked here: detailed routing, extraction, the sign-off command.
