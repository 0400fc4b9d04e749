Tile placement at depth 5
=========================

The tile was synthesized at SS with registers kept (11,531 cells, 1,866
registers, 1,627.7 um2), given a square core at 58% (53.028 x 52.920 um, 982
sites by 196 rows), its flops swapped for SDFH scan flops after the floorplan
and stitched by placement into one chain after global placement. Placement
used timing-driven global placement, port buffers, repair_design and
detailed placement, and timing was taken with placement parasitics and ideal
clocks.

::

  cells          13347
  Cell area 1946.8 um2, utilization 69.4% (70.0% with taps)
  LVT 32.1%, RVT 66.8%, SLVT 1.1%
  Worst setup slack 22.5 ps, total negative slack 0.0 ps
  Worst hold slack 10.4 ps

=============== ============================ ============================ ==========================
Figure          Trial synthesis, depth 5     This run's synthesis         Placed with scan
                (r01)                        (r02)                        (r02)
=============== ============================ ============================ ==========================
Cells           12,525                       11,531                       13,347
Cell area       not kept                     1,627.7 um2                  1,946.8 um2
Utilization                                  58% of the core, by its      69.4% (70.0% with taps)
                                             sizing
Worst setup     -63 ps (synthesis estimate)  not kept                     +22.5 ps (placement)
=============== ============================ ============================ ==========================

The worst path runs from the candidate register (candidate_energy[88])
through the largest-neighbour compare tree to the f4 feature register, about
24 cells. The next is the last median layer into the density register.

At depth 5 the 1,334 signal pins fill the 53 um north edge, so the flow puts
pins on every M3 and M5 track there. The equivalence check proved the synthesized and the
placed netlists equal to the RTL.

Not checked here: clock tree, routing, extraction, and the signoff command.
