Top with the tile straps ended before the pin edge and leaves swapped after the tree
====================================================================================

Run r25 built the top from commit afd625e on the release tile, from the floor
plan on, in the build folder of r24. Two changes came from r24's last
markers and its clock slew:

* The tiles' VDD M7 straps ran across the upright tiles' pin edge into the
  halo. The five markers that two rounds of rerouting left on r24's layout
  (a trial of the ECO stage's marker clearing on r24's database) were M6
  shorts between the sideways jogs of pins under such a strap, within
  0.6 um of it. The floorplan stage now ends those straps 1.18 um before the
  pin edge, past the tile's last M6 strap (18 straps).
* BUFx4 leaves of 10 to 12 registers read 52 to 63 ps of clock slew at TT on
  r24's sign-off parasitics. The clock tree stage made every BUFx4 leaf of
  more than 8 pins a BUFx6f once the tree was built (601 leaves).

The swap unbalanced the tree, which had been sized and balanced with the
BUFx4 leaves. Hold read -84 ps at global route before repair, where r24 read
-14.9 ps, and the repair added 1,614 hold buffers. The incremental global
route then reported an overflow of 17,902 that its rerouting brought down to
30, and the detailed route stopped after its first start with 169,951
violations, crowded at the lower channel's edge below tiles 5 and 9:

    [WARNING DRT-9910] 169957 violations are left after 0 rounds; this layout does not close.
      260 at ( 120.66 67.24 ) - ( 123.59 69.61 ): more nets than tracks

============================== ================= ===================
Figure                         r24               r25
============================== ================= ===================
Clock tree stage setup, hold   not kept          -30.7, +2.9 ps
Hold buffers at the tree       665               806
Global route before repair     -97.3, -14.9 ps   -233.5, -84.0 ps
Hold buffers at global route   not kept          1,614
Global route overflow          0                 30 (1 gcell edge)
Detailed route violations      57                169,951
============================== ================= ===================

The swap was taken out, and the tree builder now drives its leaf clusters
with BUFx6f itself (run r26). Not run on this layout: the ECO stage, the
sign-off command.
