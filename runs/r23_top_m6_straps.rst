Top with M6 straps beside the tile rows, built at commit d22cbf0
=================================================================

Run r23 built the top from commit d22cbf0 on the release tile: r22's
placement, and a floor plan with an M6 strap of each rail beside every tile
row's edge (12 straps) and M5 straps near the notch and the core's edges,
whose rail ends the floorplan stage now checks (VDD at most 1.42 um and VSS
1.00 um past their last strap, against 1.5 um). It was routed and given the
ECO stage.

============================== ================= ===================
Figure                         r22 (trial)       r23
============================== ================= ===================
Port registers from the mean   21.8 ps           36.3 ps (placement)
Hold buffers at the tree       699               721
Global route, after repair     +78.8, +8.3 ps    +56.5, +7.4 ps
M7 use at global route         33.4%             34.0%
Detailed route violations      76 when stopped   58
After the ECO stage            not run           53, not extracted
============================== ================= ===================

The route's last violations are shorts on M7 where nets outnumber tracks:

    Violations left: 49 Short on M7, 4 Lef58EolKeepOut on M6, 3 Short on M6, 2 Lef58SpacingEndOfLine on M6.
      5 at ( 255.04 68.41 ) - ( 256.29 68.78 ): more nets than tracks

44 of the 53 lie at the pin edge of tile 14 (column 3, row 1) between x =
240 and 270 um. Group 3's registers went under the nearer of their two
pins, and since the placer had drawn most of them west, toward the trunk,
664 of the 795 stood under column 3's pins and 123 under column 4's, so
column 3's pin field took the registers of two columns and the branches to
the other one. Run r24 puts them under the two columns' pins in turn.

The clean-checkout `make signoff` of this commit was started beside this
run and stopped once the route had shown the same layout would not
extract. Not run: the sign-off of this layout.
