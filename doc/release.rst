Ruapehu-JEC release 1.0
=======================

Release 1.0 is commit 8336b81. It holds the whole design at full size: the
RTL of the tile and the top with their testbenches, reference model and
vectors, the constraints of both modes, the synthesis, floorplan, scan, power
grid, placement, clock tree, routing and ECO scripts of both levels, the
sign-off configurations with the specification's limits, the hand-off view
scripts (`make top-views`), the plan, interface note, design review and
integration notes, and the run records. Both levels are signed off.

Three earlier release builds are superseded. The build of commit 57904ae
(run r19) signed off the tile but not the top, whose route left 73
violations. The build of commit 5393c38 (run r27) signed off both levels,
but its tree is not the one handed over: the extra bench of the top changed
after it, and its views had one SPEF for all corners and no tile netlist
with supply pins. The build of commit dd849f8 (run r28) signed off both
levels with the lock compared, but its tile release run left a mutant
survivor (17) that no project check replayed yet. Release 1.0's layout is
the same as r27's and r28's (the same placed, routed and repaired DEFs).

Verdicts
--------

One `make signoff` from a clean checkout of the release commit, into an
empty build folder, built both levels to GDS and the top's views, ran the
sign-off command on the tile and then on the top, flat timing, the
equivalence proof of the routed tile and the project's own checks, and
passed (run r29). The checkout lay beside a copy of the specification's
locked limits, so the lock check compared them. The sign-off command was
then run with ``--release`` on that build for each level:

======== ============= ==========================================================
Level    Verdict       Figures (so)
======== ============= ==========================================================
jec_tile SIGNOFF PASS  setup +32.3 ps at SS, hold +7.1 ps at FF, static drop
                       0.42%, 2.77 mW at TT, 29 checks passed
jec_top  SIGNOFF PASS  setup +62.8 ps at SS, hold +6.2 ps at FF, clock slew
                       59.2 ps at TT, static drop 1.35% (VDD) and 1.19% (VSS),
                       routing, DRC and LVS clean, 31 checks passed
======== ============= ==========================================================

The verdict lines:

    SIGNOFF PASS jec_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS jec_top: 31 passed; not applicable: frozen, antenna, faults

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
wires, all clocks propagated (`make check-power`, run r29):

============ ========= ============ ======== ================================
Run          Power     Ratio        Target   With the SRAMs (an estimate)
============ ========= ============ ======== ================================
full load    91.87 mW                        98.80 mW
quarter load 31.67 mW  34.47%       45%      39.07%
idle         1.72 mW   1.87%        16%      7.79%
============ ========= ============ ======== ================================

The SRAMs' figures rest on a model with a typical view only, so every figure
that includes them is an estimate.

Surviving mutants
-----------------

The sign-off command's mutant check passes at both levels. Its draw of
mutants and stimuli differs from run to run, so the survivors differ too.
The table lists every survivor of the sign-off runs of r27 to r29, each with
the project's own test or proof that catches it or shows it equivalent.

====== ====== ============================================= ==========================================
Level  Mutant Change                                        Answered by
====== ====== ============================================= ==========================================
tile   0      accumulate_rst_n inverted in reset_pending    make check-survivors,
                                                            pending_accumulate_inverted (fails)
tile   8      accumulate_rst_n stuck at 1                   make check-survivors,
                                                            accumulate_reset_high (fails)
tile   17     tile_active stuck at 1                        make check-survivors, tile_active_high
                                                            (fails)
tile   31,    decision_valid stuck at 1                     make check-survivors,
       107                                                  decision_valid_high (fails)
tile   92     the tree window never closes                  make check-survivors,
                                                            window_never_closes (fails)
tile   93     reset_pending stuck at 0                      make check-survivors, pending_low (fails)
tile   113    sum_done's reset value 1                      make check-proofs, sum_done_reset_high
                                                            (proved equivalent)
top    4      the upper stream register's word gate not     extra bench jec_gate_reset_tb, which the
              opened by reset                               sign-off command runs outside a release
====== ====== ============================================= ==========================================

Each variant of make check-survivors is the mutant written into a copy of
the tile's control, and the tile's gated-clock bench must fail on it. The
equivalent variant passes that bench, so the check fails on it, as it must.
In release 1.0's runs (r29) the tile's survivors were 0, 8, 17, 31, 92, 93,
107 and 113 in the sign-off run of make signoff and 8, 17, 31, 92, 93, 107
and 113 in the release run, and the top's was 4 in the release run alone.

What the sign-off did not check
-------------------------------

These come from the notes of the release runs:

* DRC: the kit has no sign-off deck, so the flow's KLayout deck ran on 183
  of the top's 912 windows of 10 um, and on the whole tile. A second draw
  (seed 1) of 183 windows on the same layout was clean too. How many windows
  the two draws share was not counted. At
  the top, 175,934 markers in 15 rules that stock blocks also break are not
  judged (11,272 in 11 rules at the tile).
* LVS: no device is extracted. The GDS's metal and vias are traced to the
  cells' pins, the tiles are traced to their pins at the top and checked
  inside only in the tile's own run, and the SRAMs are black boxes with no
  layout.
* Antennas: the kit has no antenna rules, so none are checked.
* Equivalence: the netlists are compared with scan_en at 0, and the scan
  outputs are not compared. At the tile, 48 of 4,040 compare points rest on
  20,000 random cycles. The project's proof of the routed tile
  (`make tile-equiv-routed`) is a full proof of all of them, and the scan
  shift check covers the chains.
* Power: the activity comes from a simulation without cell delays, so glitch
  power is left out, and the SRAMs' power is an estimate.
* Timing: one set of RC rules serves every corner, and the SRAMs' timing at
  SS and FF is the typical view with 10% derates.

Known weaknesses
----------------

* The top's margins are small: clock slew 59.2 ps at TT against 60 ps, hold
  +6.2 ps at FF and port register skew 39.4 ps against 47.05 ps. A small
  change of the layout can take any of them over.
* At a release only the design's own bench counts for the mutant check, and
  there the top's survivor 4 stays (29 of 30 caught, 85% needed). The extra
  bench catches it outside a release.
* The SRAMs have no layout and a typical-only model: their timing at SS and
  FF is the typical figure with 10% derates, and their power is an estimate.
* The global route's repair and the clock tree change a great deal between
  small changes of the design (runs r13, r18, r19, r25), so a fix judged at
  one build can miss at the next.
* The views' SPEF comes from the layout tool's extractor, whose nets carry
  more capacitance than the sign-off command's (on r29, 14% a net on
  average and 6% over all nets).
* The review findings RR-10 and RR-11 have no check of their own: pins that
  jog under a tile strap and the ends of the tile M7 straps are judged only
  by the route and the static drop.
* The tile is 8,040 cells against the planned 20,000, because the function
  at depth 4 needs no more (the plan, section Tree depth).
* The abstract's SIZE is the L's bounding box, since the kit's technology LEF
  has no overlap layer, and the result pins stand 0.096 um inside the notch
  edge (the integration notes, section Pins).
