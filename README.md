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

![Routed top of release 1.1 (run r31), which is release 1.0's (run r29): sixteen tiles, the SRAMs in the west band, signal wires on M2 to M7](runs/jec_top_routed.png)

The picture is the routed top (373.7 x 239.8 um), with the power grid
hidden, made by `make pictures` from release 1.0's top (run r29). Release
1.1 keeps that layout and changes only the tiles' insides.

## Targets

**Both levels are signed off in release 1.1**, which is commit
`f2056c0`. Release 1.1 changes one rule of the tile's function by an
ECO on release 1.0's routed tile: an overflow flag in any of the 25 regions
now forces the energy to 16383 and clears tau, where release 1.0 forced it
for the nine core regions alone and left tau to the veto bits (the plan,
section Function). The ECO added 23 cells to the tile and removed 6, moved
and resized none, and left the top's layout and both abstracts as they
were.

One `make signoff` from a clean checkout of release 1.1, into an empty
build folder, built release 1.0's databases, found their DEFs equal to
release 1.0's recorded checksums, applied the ECO, ran the sign-off command
on both 1.1 configurations, flat timing, the ECO tile's proofs and the own
checks, and passed. The sign-off command was then run with `--release` on
that build (run r31), and printed:

    SIGNOFF PASS jec_tile_1_1: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS jec_top_1_1: 32 passed; not applicable: antenna, faults

The figures below are those of r31 unless a row names another run. Figures
name their run (records in runs/); "so" marks a figure of the sign-off
command. Release 1.0's figures are in the release notes; those that 1.1
changed are the tile's setup slack (+32.3 ps), flat setup (+19.6 ps) and
the full-load power (91.87 mW).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 0.941 ns | tile +25.7 ps (so); top +62.8 ps (so); flat +13.3 ps | r31 | met |
| Hold, also at FF | 8 ps uncertainty | tile +7.05 ps at FF (so); top +6.2 ps at FF (so); flat +7.9 ps at FF | r31 | met |
| Setup uncertainty and 5% OCV | 28 ps | in every SDC, checked by sign-off at both levels | r31 | in place |
| Candidate input delay | 0.376 ns | in the SDC; candidate ports +150.4 ps setup and +52.1 ps hold at SS (views' port report) | r31 | met |
| Result output delay | 0.329 ns | in the SDC; result ports +291.3 ps setup and +122.0 ps hold at SS (views' port report) | r31 | met |
| AHB-Lite delays | 1.375 ns both ways | in the SDC; fabric inputs +576.7 ps, outputs +725.2 ps setup at SS (views' port report) | r31 | met |
| Tile utilization | 58% | 57.99% of the core by synthesized cell area, which set the outline at RTL freeze; 73.9% placed and routed with taps, scan flops, clock tree, repair buffers and the ECO's cells | r31 (make eco-checks, ECO report) | met |
| Channels between tiles | at most 12 um | 11.77 um columns, 11.88 um rows; row channel fill 49.2% and 56.9% against 58% | r31 (make eco-checks) | met |
| Outline at RTL freeze | fixed | tile 46.548 x 46.440 um, die 373.680 x 239.760 um (so: die_area_um2 goal) | r31 | met |
| Latency | at most 44 cycles, equal for every tile | 35 cycles, spread 0 (so) | r31 | met |
| Throughput | 16 candidates per crossing of 26.6 cycles | 16 per crossing at 26.48 cycles, 0.604 a cycle (so) | r31 | met |
| SLVT share | at most 35% of cells | 1.47% of all cells (tile 1.68%, top 0.45%) | r31 (make eco-checks) | met |
| Flops behind clock gates | at least 90% | 99.41% (tile 100%, top 97.94%) | r31 (make eco-checks) | met |
| Idle power | at most 16% of full load | 1.72 mW at TT, 1.87% of the full load's 91.88 mW, and 7.79% with the SRAMs' typical-only figures (an estimate) | r31 (make eco-checks) | met |
| Quarter-load power | at most 45% of full load | 31.67 mW at TT, 34.47% of full load, and 39.07% with the SRAMs (an estimate) | r31 (make eco-checks) | met |
| Static IR drop | 2% per rail (tile 0.5%, top 1.5%) | tile 0.42% (so); top 1.35% VDD and 1.19% VSS (so) | r31 | met |
| Routing, DRC and LVS | clean | both levels clean (so), within what the checks cover (below) | r31 | met |
| Clock slew and port skew | sign-off limits | top clock slew 59.2 ps at TT against 60 ps, port skew 39.4 ps against 47.05 ps (so) | r31 | met |
| Data slew | 320 ps | top worst 285 ps at SS (so) | r31 | met |
| ECO bounds of release 1.1 | tile: at most 30 cells added, 6 removed, 0 resized, 0 moved, 80 nets routed again; top: no cell added, removed or resized | tile 23, 6, 0, 0, 63; top 0, 0, 0 (so: goals); top DEF equal to release 1.0's | r31 | met |
| Tile size | planned 20,000 cells | 8,040 at depth 4, nearest depth whose top routes | r06 | recorded |

The static drop, the sign-off command's power and every figure that
includes the SRAMs rest on the SRAMs' typical-only model, so they are
estimates. The port slacks come from the views' own extraction (make
top-views), which carries more capacitance than the sign-off command's.

## What is closed and what is open

Closed:

* The specification (doc/), the reference model with its tests, the RTL of
  both levels, frozen at 9d930bc with the outlines (the plan, section RTL
  freeze), and changed since only for the banked trunk enables that run
  r15's setup miss called for and, in release 1.1, for the overflow rule,
  which is a patch in eco/. The self-checking testbench passes with 100%
  line and branch coverage and the mutant bars at both levels. Every mutant
  that survives the release runs is caught by a project check (the top's
  survivor 4 by the extra bench alone) or proved equivalent (the release
  notes, Surviving mutants).
* The review cases of the plan and of the changes made for closure
  (the design review), each with its covering run.
* Release 1.1: both 1.1 configurations pass the sign-off command, also
  with `--release` (r31), lock, [frozen] and the ECO's goals included, from
  one `make signoff` of a clean checkout, in which release 1.0's DEFs came
  out with their recorded checksums. Flat timing over sixteen ECO tiles, the
  ECO tile's proof against the patched RTL, the failing proof against
  release 1.0's RTL, the patched bench's failure on release 1.0's tile and
  the own checks all pass on that build. The change was reviewed
  (the design review, EC-1 to EC-6).
* Release 1.0: both levels pass the sign-off command, also with
  `--release`, from one `make signoff` of a clean checkout of 8336b81 (r29),
  lock included, and flat timing, the routed tile's equivalence proof and
  the project's own checks pass on the routed, extracted layout.
* The top's route: the tiles' M7 straps end before the pin edge, where the
  last markers of r24 stood, and the route closes with no violation.
* Hold, data slews and clock slew at the top: the ECO stage reads the
  constraints again on the extracted wires, splits the long trunk wires and
  repairs hold on routed wires, and the tree's leaves are BUFx6f.
* The hand-off views (`make top-views`: GDS, LEF, netlists with and without
  supply pins, a SPEF and a timing model for each corner, the SDC of each
  mode, the tile's views beside them and the port slacks), those of release
  1.1 (`make eco-top-views`, with the ECO tile's Liberty, netlists, SPEF and
  GDS and the same abstracts) and the integration notes
  (the integration notes).
* CI (`make ci`, 15 steps) passes in a fresh clone with an empty home
  folder, on f2056c0 in 14 minutes 33 seconds and on the records commit
  0ba66f3 in 14 minutes 42 seconds.

Open:

* signoff/pending is empty: no check of the sign-off command is open.
* The top's survivor 4, the upper stream register's word gate not opened by
  reset, is still caught only by the extra bench and not by the design's own
  bench: no port shows it, and the sign-off command refuses a bench that
  binds a probe into the design (the release notes, Release 1.1).
* The top's [frozen] table of release 1.1 compares netlists only, because
  the sign-off command refuses a start layout equal to the final one; the
  DEF's checksum stands in for the layout.
* The tile is 8,040 cells against the planned 20,000 (r01, r06).
* Margins are thin at the top: clock slew 59.2 ps against 60 ps, hold
  +6.2 ps at FF, port register skew 39.4 ps against 47.05 ps.

The sign-off command's notes say what it does not check:

* DRC runs on a sample of the top's windows, 183 of 912 in each draw. On
  release 1.1's GDS the release run's draw and a second one (seed 1) are
  clean (r31), as they were on release 1.0's (r29), and the overlap of the
  two was not counted. Markers in rules that stock blocks also break are
  not judged.
* LVS extracts no devices, and at the top it traces the tiles only to their
  pins.
* The kit has no antenna rules.
* Equivalence holds scan_en at 0.
* The power leaves glitches out.

The release notes list these and the other known weaknesses.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the documents' syntax, the function checks of the
sign-off command (lock, design, bench, coverage and mutants) at both levels,
the patched sources of release 1.1 with their model's tests and the 1.1
tile's lock, design and bench checks, the tile's gated-clock check, its
replay of the surviving control mutants and its proofs, the tile and top
flows to placement with their checks, the equivalence proof of the placed
tile, and the early sign-off of both placed levels.

    make signoff

builds release 1.1, the latest (`scripts/release_1_1.sh`). It builds release
1.0's layouts of both levels and the top's views from a clean build folder,
checks that the repaired DEFs of both levels have release 1.0's checksums
(eco/release_1_0.sha256), applies the patches in eco/ to a copy of the
sources (`make eco-source`), synthesizes the patched tile, runs the tile's
ECO stage on release 1.0's routed tile (`make eco-tile`), streams and writes
the views of the ECO tile and of the 1.1 top (`make eco-tile-views
eco-top-gds eco-top-views`), runs the sign-off command on
signoff/jec_tile_1_1.toml and then signoff/jec_top_1_1.toml, then flat
timing (`make eco-top-flat`), the ECO tile's proofs against both releases'
RTL (`make eco-tile-equiv`), the patched bench on release 1.0's tile
(`make eco-bench-on-1-0`, which must fail) and the project's own checks on
the 1.1 build (`make eco-checks`). It fails unless every verdict is SIGNOFF
PASS and every check passes.

    make signoff-1.0

builds release 1.0 as its own commit `8336b81` does with `make signoff`:
both levels from a clean build folder to GDS (the post-route repair is each
level's scripted ECO stage on its routed database), the top's hand-off views
(`make top-views`), the sign-off command on signoff/jec_tile.toml and
signoff/jec_top.toml, flat timing (`make top-flat`), the equivalence proof
of the routed tile (`make tile-equiv-routed`) and the own checks (`make
checks`). Release 1.0's RTL, bench, model, vectors, constraints,
configurations and flow scripts are the same at both commits. The files
added since are the ECO's, and the own checks now take the bench list as a
variable and replay one more surviving mutant. `make tile-views`,
`make top-gds` and `make pictures` build the single stages; build/ may be a
link to a cache folder.

The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout,
Python 3 with pytest and docutils (and Pillow for the pictures), and the
synthesis, layout, equivalence and simulation tools named in tools/README.rst,
which says which tool runs each step. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Own checks

The sign-off command makes every check of the requirements but these, which
the project's own scripts make (`make checks`, `make top-flat`,
`make tile-equiv-routed`, and for release 1.1 `make eco-checks`,
`make eco-top-flat`, `make eco-tile-equiv`, `make eco-bench-on-1-0`); each
was seen to fail on a bad input:

| Check | Script | Result |
|---|---|---|
| Four-state simulation: no control output unknown after reset | scripts/check_xprop.py (`make check-xprop`) | pass on the patched RTL of both levels (r31) and on release 1.0's (r29) |
| The tile's gated clocks against the plan, and proofs of control variants that no clock shows | scripts/gating_tile_tb.sv, scripts/proof_tile_result.sv (`make check-gating check-proofs`) | pass (r31, r29) |
| Each control mutant that survived a sign-off run (tile r27 to r31, top r30 and r31) fails the gated-clock check | scripts/tile_variant.py, scripts/gating_tile_tb.sv (`make check-survivors`) | pass: all seven caught on the patched RTL (r31); fails on the equivalent variant sum_done_reset_high, which the bench passes |
| The routed tile equals the RTL, with scan held off | `make tile-equiv-routed`, and for the ECO tile `make eco-tile-equiv` | release 1.0 proved (r29), fails on the routed netlist with one AND2 swapped for an OR2; the ECO tile proved equal to the patched RTL and found different from release 1.0's (r31) |
| Scan shift through every chain | scripts/check_scan.py (`make check-scan`) | pass on the routed netlists with the ECO tile: 24 chains, 30,118 flops (r31) |
| Standard-cell power at TT, idle and quarter-load ratios | scripts/power_activity.py, scripts/power.tcl, scripts/check_power.py (`make check-power`) | pass: 1.87% and 34.47% on r31's routed, extracted top with the ECO tile's wires, clocks propagated |
| Targets the command does not measure: utilization, channels, fill, SLVT share, gated flops, latency | scripts/check_targets.py (`make check-targets`) | pass (r31) |
| Every row's supply rails reach an M5 strap of their net within 1.5 um of each end, beside the SRAMs excepted | flow/jec_top/rail_check.tcl (floorplan stage) | pass: 1.42 um (VDD) and 1.00 um (VSS) (r31); fails on r19's floor plan at 4.85 um |
| No cell across a fence's edge, no fenced cell in a foreign fence, no overlapping fences | flow/jec_top/fences.tcl (`make check-fences`, and every stage) | pass (r31); fails on r15's global-route database with the 21 cells that sign-off named |
| Flat timing across the hierarchy, both modes at SS and FF | scripts/flat_timing.tcl (`make top-flat`, `make eco-top-flat`) | pass at SS and FF in both modes with sixteen ECO tiles (r31): setup +13.3 ps, hold +7.9 ps at FF |
| The patched bench fails on release 1.0's tile RTL | `make eco-bench-on-1-0` | fails as it must: 21 failures of the overflow run, then the bench's limit (r31); the check fails when the run passes, as it does with the patched tile |
| Release 1.0's DEFs rebuild with their recorded checksums, and the 1.1 top's DEF is release 1.0's | `make eco-release-1-0`, `make eco-top-gds` | pass (r31); fails on a copy of the top's DEF with one byte changed |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | plan (specification), interface note, design review, integration notes, release notes |
| rtl/ | SystemVerilog of the tile and the top |
| models/ | simulation models of the SRAM macro and the clock gate cell |
| model/ | Python reference model, vector generator and its tests |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors generated by model/gen_vectors.py |
| eco/ | release 1.1's patches of the RTL, model, vectors and bench, and release 1.0's DEF checksums |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, common and per level |
| tools/ | tool command lines, synthesis script and tool notes |
| signoff/ | sign-off configurations of both releases, the specification's limits, the open items |
| designs/ | design descriptions for the sign-off command |
| scripts/ | floorplan checks and the other own checks |
| runs/ | run table, run records, sign-off excerpts and pictures |
