Top placement
=============

The top was synthesized with the tiles and SRAMs as Liberty cells (26,327
cells, 11,987 registers), floorplanned as an L of 408.960 x 274.320 um with
the notch from x = 245.376 um and y = 137.160 um, and placed with its half
hubs fenced in the row channels. The first run used stand-in tile views
built from the tile's floorplan. The second used the tile's own abstract and
SS view.

============================ =============== ===============
Figure                       Stand-in views  Tile views
============================ =============== ===============
Worst setup slack            +99.9 ps        +72.5 ps
Worst hold slack (SS)        +5.9 ps         +4.4 ps
Lower channel fill           20.5%           26.3%
Upper channel fill           28.4%           33.4%
============================ =============== ===============

::

  column channels 10.044 10.044 10.044 10.044 um
  row channels 11.880 10.260 11.880 um
  u_tree_ram.u_ram_0 FN at x 10.800 y 43.584, pins face east
  Floorplan: PASS, 0 faults

The worst core path runs from rst_n to the output register (the port drives
both the input and the output stage). Without improve_placement and
repair_timing after repair_design the placed slack was -169 ps, so both steps
stay in the placement stage.

Not checked here: scan at the top, clock tree, global route of the trunks,
flat timing into the tiles, the signoff command.
