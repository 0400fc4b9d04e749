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

![Routed top of run r29: sixteen tiles, the SRAMs in the west band, signal wires on M2 to M7](runs/jec_top_routed.png)

The picture is the routed top of release 1.0 (run r29, 373.7 x 239.8 um),
with the power grid hidden. It is made by `make pictures`.

## Targets

**Both levels are signed off.** Release 1.0 is commit `8336b81`. One
`make signoff` from a clean checkout of it, into an empty build folder,
built both levels, the top's views, flat timing, the routed tile's
equivalence proof and the own checks, and passed. The sign-off command was
then run with `--release` on that build (run r29), and printed:

    SIGNOFF PASS jec_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS jec_top: 31 passed; not applicable: frozen, antenna, faults

The figures below are those of r29 unless a row names another run. Figures
name their run (records in runs/); "so" marks a figure of the sign-off
command.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 0.941 ns | tile +32.3 ps (so); top +62.8 ps (so); flat +19.6 ps | r29 | met |
| Hold, also at FF | 8 ps uncertainty | tile +7.1 ps at FF (so); top +6.2 ps at FF (so); flat +7.9 ps at FF | r29 | met |
| Setup uncertainty and 5% OCV | 28 ps | in every SDC, checked by sign-off at both levels | r29 | in place |
| Candidate input delay | 0.376 ns | in the SDC; candidate ports +150.4 ps setup and +52.1 ps hold at SS (views' port report) | r29 | met |
| Result output delay | 0.329 ns | in the SDC; result ports +291.3 ps setup and +122.0 ps hold at SS (views' port report) | r29 | met |
| AHB-Lite delays | 1.375 ns both ways | in the SDC; fabric inputs +576.7 ps, outputs +725.2 ps setup at SS (views' port report) | r29 | met |
| Tile utilization | 58% | 57.99% of the core by synthesized cell area, which set the outline at RTL freeze; 73.8% placed and routed, with scan flops, clock tree and repair buffers (so) | r29 (make checks) | met |
| Channels between tiles | at most 12 um | 11.77 um columns, 11.88 um rows; row channel fill 49.2% and 56.9% against 58% | r29 (make checks) | met |
| Outline at RTL freeze | fixed | tile 46.548 x 46.440 um, die 373.680 x 239.760 um (so: die_area_um2 goal) | r29 | met |
| Latency | at most 44 cycles, equal for every tile | 35 cycles, spread 0 (so) | r29 | met |
| Throughput | 16 candidates per crossing of 26.6 cycles | 16 per crossing at 26.48 cycles, 0.604 a cycle (so) | r29 | met |
| SLVT share | at most 35% of cells | 1.46% of all cells (tile 1.67%, top 0.45%) | r29 (make checks) | met |
| Flops behind clock gates | at least 90% | 99.41% (tile 100%, top 97.94%) | r29 (make checks) | met |
| Idle power | at most 16% of full load | 1.72 mW at TT, 1.87% of the full load's 91.87 mW, and 7.79% with the SRAMs' typical-only figures (an estimate) | r29 (make check-power) | met |
| Quarter-load power | at most 45% of full load | 31.67 mW at TT, 34.47% of full load, and 39.07% with the SRAMs (an estimate) | r29 (make check-power) | met |
| Static IR drop | 2% per rail (tile 0.5%, top 1.5%) | tile 0.42% (so); top 1.35% VDD and 1.19% VSS (so) | r29 | met |
| Routing, DRC and LVS | clean | both levels clean (so), within what the checks cover (below) | r29 | met |
| Clock slew and port skew | sign-off limits | top clock slew 59.2 ps at TT against 60 ps, port skew 39.4 ps against 47.05 ps (so) | r29 | met |
| Data slew | 320 ps | top worst 285 ps at SS (so) | r29 | met |
| Tile size | planned 20,000 cells | 8,040 at depth 4, nearest depth whose top routes | r06 | recorded |

The static drop, the sign-off command's power and every figure that
includes the SRAMs rest on the SRAMs' typical-only model, so they are
estimates. The port slacks come from the views' own extraction (make
top-views), which carries more capacitance than the sign-off command's.

## What is closed and what is open

Closed:

* The specification (doc/), the reference model with its tests, the RTL of
  both levels, frozen at 9d930bc with the outlines (doc/plan.rst, RTL
  freeze), and changed since only for the banked trunk enables that run r15's
  setup miss called for. The self-checking testbench passes with 100% line
  and branch coverage and the mutant bars at both levels. Every mutant that
  survives the release runs is caught by a project check or proved
  equivalent (doc/release.rst, Surviving mutants).
* The review cases of the plan and of the changes made for closure
  (doc/design_review.rst), each with its covering run.
* Both levels pass the sign-off command, also with `--release`, from one
  `make signoff` of a clean checkout (r29), lock included, the top with its
  record row in runs/signoff.csv, and flat timing, the routed tile's
  equivalence proof and the project's own checks pass on the routed,
  extracted layout.
* The top's route: the tiles' M7 straps end before the pin edge, where the
  last markers of r24 stood, and the route closes with no violation.
* Hold, data slews and clock slew at the top: the ECO stage reads the
  constraints again on the extracted wires, splits the long trunk wires and
  repairs hold on routed wires, and the tree's leaves are BUFx6f.
* The hand-off views (`make top-views`: GDS, LEF, netlists with and without
  supply pins, a SPEF and a timing model for each corner, the SDC of each
  mode, the tile's views beside them and the port slacks) and the
  integration notes (doc/integration.rst).
* CI (`make ci`) passes in a fresh clone with an empty home folder.

Open:

* signoff/pending is empty: no check of the sign-off command is open.
* The tile is 8,040 cells against the planned 20,000 (r01, r06).
* Margins are thin at the top: clock slew 59.2 ps against 60 ps, hold
  +6.2 ps at FF, port register skew 39.4 ps against 47.05 ps.

The sign-off command's notes say what it does not check:

* DRC runs on a sample of the top's windows, 183 of 912 in each draw. The
  release run's draw and a second one (seed 1) are clean, and the overlap
  of the two was not counted. Markers in rules that stock blocks also break
  are not judged.
* LVS extracts no devices, and at the top it traces the tiles only to their
  pins.
* The kit has no antenna rules.
* Equivalence holds scan_en at 0.
* The power leaves glitches out.

doc/release.rst lists these and the other known weaknesses.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the documents' syntax, the function checks of the
sign-off command (lock, design, bench, coverage and mutants) at both levels,
the tile's gated-clock check, its replay of the surviving control mutants and
its proofs, the tile and top flows to placement
with their checks, the equivalence proof of the placed tile, and the early
sign-off of both placed levels.

    make signoff

builds both levels from a clean build folder to GDS (the post-route repair is
each level's scripted ECO stage on its routed database), builds the top's
hand-off views (`make top-views`), runs the sign-off command on the tile and
then on the top, then flat timing (`make top-flat`), the equivalence proof
of the routed tile (`make tile-equiv-routed`) and the project's own checks
(`make checks`), and fails unless every verdict is SIGNOFF PASS and
every check passes. `make tile-views`, `make top-gds` and
`make pictures` build the single stages; build/ may be a link to a cache
folder.

The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout,
Python 3 with pytest and docutils (and Pillow for the pictures), and the
synthesis, layout, equivalence and simulation tools named in tools/README.rst,
which says which tool runs each step. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Own checks

The sign-off command makes every check of the requirements but these, which
the project's own scripts make (`make checks`, `make top-flat`,
`make tile-equiv-routed`); each was seen to fail on a bad input:

| Check | Script | Result |
|---|---|---|
| Four-state simulation: no control output unknown after reset | scripts/check_xprop.py (`make check-xprop`) | pass on the RTL of both levels (r29) |
| The tile's gated clocks against the plan, and proofs of control variants that no clock shows | scripts/gating_tile_tb.sv, scripts/proof_tile_result.sv (`make check-gating check-proofs`) | pass (r29) |
| Each control mutant that survived a sign-off run of the tile (r27 to r29) fails the gated-clock check | scripts/tile_variant.py, scripts/gating_tile_tb.sv (`make check-survivors`) | pass: all six caught (r29); fails on the equivalent variant sum_done_reset_high, which the bench passes |
| The routed tile equals the RTL, with scan held off | `make tile-equiv-routed` | proved (r29); fails on the routed netlist with one AND2 swapped for an OR2 |
| Scan shift through every chain | scripts/check_scan.py (`make check-scan`) | pass on the routed netlists: 24 chains, 30,118 flops (r29) |
| Standard-cell power at TT, idle and quarter-load ratios | scripts/power_activity.py, scripts/power.tcl, scripts/check_power.py (`make check-power`) | pass: 1.87% and 34.47% on r29's routed, extracted top, clocks propagated |
| Targets the command does not measure: utilization, channels, fill, SLVT share, gated flops, latency | scripts/check_targets.py (`make check-targets`) | pass (r29) |
| Every row's supply rails reach an M5 strap of their net within 1.5 um of each end, beside the SRAMs excepted | flow/jec_top/rail_check.tcl (floorplan stage) | pass: 1.42 um (VDD) and 1.00 um (VSS) (r29); fails on r19's floor plan at 4.85 um |
| No cell across a fence's edge, no fenced cell in a foreign fence, no overlapping fences | flow/jec_top/fences.tcl (`make check-fences`, and every stage) | pass (r29); fails on r15's global-route database with the 21 cells that sign-off named |
| Flat timing across the hierarchy, both modes at SS and FF | scripts/flat_timing.tcl (`make top-flat`) | pass at SS and FF in both modes on r29's routed top: setup +19.6 ps, hold +7.9 ps at FF |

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
