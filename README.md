# Ruapehu-JEC

Ruapehu-JEC is the trigger processor's pileup-subtracting jet energy
calibrator. It takes up to sixteen jet candidates per 40 MHz bunch crossing
(a 5x5 window of 10-bit region energies each), subtracts nine times the median
ring density from the 3x3 core sum, adds the leaf sum of a 24-tree regression
ensemble of depth 4, and returns a 14-bit energy with the candidate's position
and a tau flag 35 cycles later. The block is hardened on ASAP7 at 1.0625 GHz
(0.941 ns at SS, 0.63 V, 100 C) as sixteen copies of one tile partition under a
top that holds the two tree ensembles in two 64 x 256 SRAMs and an AHB-Lite
slave on a 400 MHz fabric clock.

![Routed top of run r24: sixteen tiles, the SRAMs in the west band, signal wires on M2 to M7](runs/jec_top_routed.png)

The picture is the routed top of run r24 (373.7 x 239.8 um, commit
`ec54e2f`), with the power grid hidden. It is made by `make pictures`.

## Targets

**The design is not signed off.** Release 1.0 is commit `57904ae`. One
`make signoff` from a clean checkout of it built both levels to GDS, and the
sign-off command was run with `--release` on that build (run r19):

    SIGNOFF PASS jec_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF FAIL jec_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, faults

The latest top layout is run r24, built from commit `ec54e2f` with the
release tile and judged by the whole sign-off command (without `--release`,
and not from a clean checkout):

    SIGNOFF FAIL jec_top (not signed off): 23 passed; failed: ir, slack, clocks; open: routing, drc, lvs, electrical, record; not applicable: frozen, antenna, faults

Its static drop, port register skew and setup pass; ir and the first two
failed only on pending rows that had no miss left, which are now removed. It
keeps 7 router markers, so the flow cannot extract it and its hold and slew
repair on routed wires did not run. r18 (commit `3d082f2`) is the only top
that routed with no violation, with its hub registers filling the row
channels over the plan's 58%. Figures name their run (records in runs/);
"so" marks a figure of the sign-off command.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 0.941 ns | tile +32.3 ps (so); top +125.9 ps (so) | r19, r24 | met |
| Hold, also at FF | 8 ps uncertainty | tile +7.1 ps at FF (so); top -35.4 ps at 237 endpoints (so), without the routed repair; +6.4 ps in r18 (so) | r19, r24 | tile met, top open |
| Setup uncertainty and 5% OCV | 28 ps | in every SDC, checked by sign-off at both levels | r19 | in place |
| Candidate input delay | 0.376 ns | in the SDC; port paths met | r19 | met |
| Result output delay | 0.329 ns | in the SDC; port paths met (so) | r24 | met |
| AHB-Lite delays | 1.375 ns both ways | in the SDC; port paths met | r19 | met |
| Tile utilization | 58% | 57.99% (synthesized cell area over core) | r19 (make checks) | met |
| Channels between tiles | at most 12 um | 11.77 um columns, 11.88 um rows; row channel fill 49.3% and 56.9% against 58% | r24 (floorplan check) | met |
| Outline at RTL freeze | fixed | tile 46.548 x 46.440 um, die 373.680 x 239.760 um (so: die_area_um2 goal) | r19 | met |
| Latency | at most 44 cycles, equal for every tile | 35 cycles, spread 0 (so) | r19 | met |
| Throughput | 16 candidates per crossing of 26.6 cycles | 16 per crossing at 26.48 cycles, 0.604 a cycle (so) | r19 | met |
| SLVT share | at most 35% of cells | 1.5% of all cells (tile 1.67%, top 0.86%) | r19 (make checks) | met |
| Flops behind clock gates | at least 90% | 99.41% (tile 100%, top 97.94%) | r19 (make checks) | met |
| Idle power | at most 16% of full load | 1.93% of 95.35 mW at TT; 7.60% with the SRAMs' typical-only figures (an estimate) | r18 top extracted, r19 tile (make check-power) | met |
| Quarter-load power | at most 45% of full load | 35.85%; 40.45% with the SRAMs (an estimate) | r18 top extracted, r19 tile (make check-power) | met |
| Static IR drop | 2% per rail (tile 0.5%, top 1.5%) | tile 0.42% (so); top passes (so), worst 1.31% VDD and 1.26% VSS in the sign-off's drop map | r19, r24 | met |
| Routing, DRC and LVS | clean | tile clean (so); top 8 router markers, 4 shorts, 2 M6.S.2 markers (so); r18 routed clean with 3 shorts and 4 DRC markers | r19, r24 | tile met, top open |
| Clock slew and port skew | sign-off limits | tile met; top 62.9 ps slew at 25 registers (60 ps), port skew passes (so) | r19, r24 | top slew open |
| Tile size | planned 20,000 cells | 8,040 at depth 4, nearest depth whose top routes | r06 | recorded |

## What is closed and what is open

Closed:

* The specification (doc/), the reference model with its tests, the RTL of
  both levels, frozen at 9d930bc with the outlines (doc/plan.rst, RTL
  freeze), and changed since only for the banked trunk enables that run r15's
  setup miss called for. The self-checking testbench passes with 100% line
  and branch coverage and the mutant bars at both levels.
* The review cases of the plan and of the changes made for closure
  (doc/design_review.rst), each with its covering run.
* The tile partition: SIGNOFF PASS with `--release` on the release build,
  fed for its static drop only where the top's straps cross its M5 pins.
* Setup on the stream trunks (-111.9 ps in r15, met since r17), cells across
  fence edges (21 in r15, none since r18, with a fence check in the flow that
  fails on r15's database), the scan enable's root net (1.44 ns of slew in
  r15, repeated since r17).
* The power ratios, measured on an extracted top (r18).
* The top's static drop: every column channel's rails now reach an M5 strap
  within 1 um of each end, and every tile row's edge has M6 straps beside it
  (r24 passes; 2.16% at worst in r19).
* Setup and port register skew at the top (r24, so).
* CI (`make ci`) passes in a fresh clone with an empty home folder.

Open, each in signoff/pending with its best figure and cause (doc/release.rst
gives them in full):

* The top's route: r24 keeps 7 router markers after the ECO stage (4 M6
  shorts at the tiles' pin edges on the upper channel's south side), so the
  flow cannot extract it, and neither flat timing nor the hand-off views'
  SPEF and timing models could be built from it. r18 routed clean but broke
  the row channels' 58% fill.
* Hold at the top (-35.4 ps in r24) and data slews (42 pins), which the ECO
  stage repairs only on an extracted layout.
* Clock slew at TT at the top (62.9 ps at 25 registers against 60 ps).
* The sign-off command's record of the top (runs/signoff.csv) is written
  only once the top passes.
* The tile is 8,040 cells against the planned 20,000 (r01, r06).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the documents' syntax, the function checks of the
sign-off command (lock, design, bench, coverage and mutants) at both levels,
the tile's gated-clock check and proofs, the tile and top flows to placement
with their checks, the equivalence proof of the placed tile, and the early
sign-off of both placed levels.

    make signoff

builds both levels from a clean build folder to GDS (the post-route repair is
each level's scripted ECO stage on its routed database), builds the top's
hand-off views (`make top-views`), runs the sign-off command on the tile and
then on the top, then flat timing (`make top-flat`) and the project's own
checks (`make checks`), and fails unless every verdict is SIGNOFF PASS and
every check passes. Its run at the release commit stopped after the GDS,
because the views' extraction refused the routed top; the script now goes on
to the sign-off command in that case. `make tile-views`, `make top-gds` and
`make pictures` build the single stages; build/ may be a link to a cache
folder.

The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout,
Python 3 with pytest and docutils (and Pillow for the pictures), and the
synthesis, layout, equivalence and simulation tools named in tools/README.rst,
which says which tool runs each step. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Own checks

The sign-off command makes every check of the requirements but these, which
the project's own scripts make (`make checks`, `make top-flat`); each was seen
to fail on a bad input:

| Check | Script | Result |
|---|---|---|
| Four-state simulation: no control output unknown after reset | scripts/check_xprop.py (`make check-xprop`) | pass on the RTL of both levels (r19) |
| The tile's gated clocks against the plan, and proofs of control variants that no clock shows | scripts/gating_tile_tb.sv, scripts/proof_tile_result.sv (`make check-gating check-proofs`) | pass (r19) |
| Scan shift through every chain | scripts/check_scan.py (`make check-scan`) | pass on the routed netlists: 24 chains, 30,118 flops (r19) |
| Standard-cell power at TT, idle and quarter-load ratios | scripts/power_activity.py, scripts/power.tcl, scripts/check_power.py (`make check-power`) | pass: 1.93% and 35.85% on r18's extracted top; 2.02% and 33.81% on the release build with the top's wires estimated from placement |
| Targets the command does not measure: utilization, channels, fill, SLVT share, gated flops, latency | scripts/check_targets.py (`make check-targets`) | pass (r19) |
| Every row's supply rails reach an M5 strap of their net within 1.5 um of each end, beside the SRAMs excepted | flow/jec_top/rail_check.tcl (floorplan stage) | pass: 1.42 um (VDD) and 1.00 um (VSS) at commit d22cbf0; fails on r19's floor plan at 4.85 um |
| No cell across a fence's edge, no fenced cell in a foreign fence, no overlapping fences | flow/jec_top/fences.tcl (`make check-fences`, and every stage) | pass (r19); fails on r15's global-route database with the 21 cells that sign-off named |
| Flat timing across the hierarchy, both modes at SS and FF | scripts/flat_timing.tcl (`make top-flat`) | not run on a routed top: the release build cannot be extracted |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | plan (specification), interface note, design review, integration notes, release notes |
| rtl/ | SystemVerilog of the tile and the top |
| models/ | simulation models of the SRAM macro and the clock gate cell |
| model/ | Python reference model, vector generator and its tests |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors generated by model/gen_vectors.py |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, common and per level |
| tools/ | tool command lines, synthesis script and tool notes |
| signoff/ | sign-off configurations, the specification's limits, the open items |
| designs/ | design descriptions for the sign-off command |
| scripts/ | floorplan checks and the other own checks |
| runs/ | run table, run records, sign-off excerpts and pictures |
