Ruapehu-JEC release 1.0
=======================

Release 1.0 is commit 5393c38. It holds the whole design at full size: the
RTL of the tile and the top with their testbenches, reference model and
vectors, the constraints of both modes, the synthesis, floorplan, scan, power
grid, placement, clock tree, routing and ECO scripts of both levels, the
sign-off configurations with the specification's limits, the hand-off view
scripts (`make top-views`), the plan, interface note, design review and
integration notes, and the run records. Both levels are signed off.

An earlier release build, of commit 57904ae (run r19), signed off the tile
but not the top, whose route left 73 violations. The top's closure since
then is recorded in runs r20 to r26.

Verdicts
--------

One `make signoff` from a clean checkout of the release commit, into an
empty build folder, built both levels to GDS and the top's views, ran the
sign-off command on the tile and then on the top, flat timing and the
project's own checks, and passed (run r27). The sign-off command was then
run with ``--release`` on that build for each level:

======== ============= ==========================================================
Level    Verdict       Figures (so)
======== ============= ==========================================================
jec_tile SIGNOFF PASS  setup +32.3 ps at SS, hold +7.1 ps at FF, static drop
                       0.42%, 2.77 mW at TT, 28 checks passed
jec_top  SIGNOFF PASS  setup +62.8 ps at SS, hold +6.2 ps at FF, clock slew
                       59.2 ps at TT, static drop 1.35% (VDD) and 1.19% (VSS),
                       routing, DRC and LVS clean, 30 checks passed
======== ============= ==========================================================

The verdict lines:

    SIGNOFF PASS jec_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS jec_top: 30 passed; not applicable: lock, frozen, antenna, faults

Flat timing across all sixteen tiles with their parasitics passes at SS
(setup +19.6 ps, hold +18.5 ps) and FF (hold +7.9 ps) in both modes. The
top's record row in runs/signoff.csv was written by run r26 on the same
layout, and the release build matched it.

Open items
----------

signoff/pending is empty. The thin margins of the top are listed under
Known weaknesses.

Power
-----

Standard-cell power at TT from the bench's workload, quarter-load and idle
runs, with each tile's own extracted wires and the top's routed, extracted
wires (`make check-power`, run r27):

============ ========= ============ ======== ================================
Run          Power     Ratio        Target   With the SRAMs (an estimate)
============ ========= ============ ======== ================================
full load    91.84 mW                        98.77 mW
quarter load 31.66 mW  34.47%       45%      39.07%
idle         1.73 mW   1.88%        16%      7.80%
============ ========= ============ ======== ================================

The SRAMs' figures rest on a model with a typical view only, so every figure
that includes them is an estimate.

Known weaknesses
----------------

* The top's margins are small: clock slew 59.2 ps at TT against 60 ps, hold
  +6.2 ps at FF and port register skew 39.4 ps against 47.05 ps. A small
  change of the layout can take any of them over.
* The top's mutant survivor (the upper stream register's word gate with the
  reset's opening stuck off) is caught by an extra bench that watches the
  core's clock gates in reset. At a release only the design's own bench
  counts, and there it stays a survivor (29 of 30 caught, 85% needed).
* The tile's seven survivors are answered by the gated-clock check and one
  equivalence proof, which are project checks outside the sign-off count.
* The SRAMs have no layout and a typical-only model: their timing at SS and
  FF is the typical figure with 10% derates, and their power is an estimate.
* The global route's repair and the clock tree change a great deal between
  small changes of the design (runs r13, r18, r19, r25), so a fix judged at
  one build can miss at the next.
* One SPEF serves the three corners, because the kit's extraction rules hold
  a single model.
* The review findings RR-10 and RR-11 have no check of their own: pins that
  jog under a tile strap and the ends of the tile M7 straps are judged only
  by the route and the static drop.
