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

![Routed top of release 1.4: sixteen tiles, the SRAMs in the west band, signal wires on M2 to M7, the places of the 1.4 ECO's new cells ringed in red](runs/jec_top_1_4_routed.png)

The picture is the routed top of release 1.4 (373.7 x 239.8 um), with the
power grid hidden and the places of the 1.4 ECO's new cells ringed (one ring
for each 40 um square that holds some), made by `make release-1-4-pictures`
from run r36's build. They lie beside the AHB-Lite slave at the southwest
corner.

## Targets

**Both levels are signed off in release 1.4**, which is commit `b525587`.
Release 1.4 lets a host load an ensemble back to back from the first
transfer after a power-up again, which release 1.3 refused from the third
word: a reset of both domains that CORE_RESET shows at five hclk edges in a
row no longer waits for a switch to ensemble 0, since the core took it in
its own reset. The ECO on release 1.3's routed top adds 52 cone cells and 6
flops and removes 19 dead cells and 3 flops; the tile is release 1.2's.
Release 1.3 (commit `eeda64f`, run r35) repaired the ensemble switch and
commit channel, release 1.2 (commit `5123418`, run r33) added the spare
cells, and release 1.1 (commit `f2056c0`, run r31) changed the tile's
overflow rule.

One `make signoff` from a clean checkout of release 1.4, into an empty
build folder, built releases 1.0 to 1.3 and found their DEFs equal to the
recorded checksums, ran the top's ECO, ran the sign-off command on the 1.2
tile and the 1.4 top, flat timing, the 1.2 tile's proof, the own checks, the
SRAM write watch and the power-up load on release 1.3's RTL, where it must
fail, and passed. The sign-off command was then run with `--release` on
that build (run r37), and printed:

    SIGNOFF PASS jec_tile_1_2: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS jec_top_1_4: 32 passed; not applicable: antenna, faults

The same `make signoff` from a clean checkout of f9ab55b, on a new machine
and beside nothing else, passed in 104 minutes (run r38), with the 1.4
top's DEF equal to r37's byte for byte, and the sign-off command printed the
same verdict lines inside it and with `--release` on its build.

Commits after b525587 add records and documents only, none of which `make
signoff` builds from.

The figures below are those of r37 unless a row names another run. Figures
name their run (records in runs/); "so" marks a figure of the sign-off
command. Earlier releases' figures are in the release notes.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 0.941 ns | tile +25.7 ps (so); top +62.5 ps (so); flat +12.9 ps | r37 | met |
| Hold, also at FF | 8 ps uncertainty | tile +7.03 ps at FF (so); top +6.2 ps at FF (so); flat +7.6 ps at FF | r37 | met |
| Setup uncertainty and 5% OCV | 28 ps | in every SDC, checked by sign-off at both levels | r37 | in place |
| Candidate input delay | 0.376 ns | in the SDC; candidate ports +149.3 ps setup and +51.9 ps hold at SS (views' port report) | r37 | met |
| Result output delay | 0.329 ns | in the SDC; result ports +291.4 ps setup and +121.9 ps hold at SS (views' port report) | r37 | met |
| AHB-Lite delays | 1.375 ns both ways | in the SDC; fabric inputs +187.3 ps, outputs +715.9 ps setup at SS (views' port report) | r37 | met |
| Clock range of the crossings | the rated clocks | the design keeps the interface note's promises while the clk period is less than half the hclk period; the rated clocks give 0.376 (the plan, section Clock range) | derived | met |
| Tile utilization | 58% | 57.99% of the core by synthesized cell area, which set the outline at RTL freeze; 74.90% placed and routed with taps, scan flops, clock tree, repair buffers, the 1.1 ECO's cells and the 156 spare and tie cells | r37 (make release-1-4-checks) | met |
| Channels between tiles | at most 12 um | 11.77 um columns, 11.88 um rows; row channel fill 49.5% and 57.3% against 58%, placement's figure with the spares' share | r37 (make release-1-4-checks) | met |
| Outline at RTL freeze | fixed | tile 46.548 x 46.440 um, die 373.680 x 239.760 um (so: die_area_um2 goal) | r37 | met |
| Latency | at most 44 cycles, equal for every tile | 35 cycles, spread 0 (so) | r37 | met |
| Throughput | 16 candidates per crossing of 26.6 cycles | 16 per crossing at 26.48 cycles, 0.604 a cycle (so) | r37 | met |
| SLVT share | at most 35% of cells | 1.45% of all cells, spares counted (tile 1.66%, top 0.44%) | r37 (make release-1-4-checks) | met |
| Flops behind clock gates | at least 90% | 97.94% with the 444 tied spare flops counted as ungated (tile 98.24%, top 97.19%) | r37 (make release-1-4-checks) | met |
| Idle power | at most 16% of full load | 1.73 mW at TT, 1.88% of the full load's 91.90 mW, and 7.79% with the SRAMs' typical-only figures (an estimate) | r37 (make release-1-4-checks) | met |
| Quarter-load power | at most 45% of full load | 31.68 mW at TT, 34.48% of full load, and 39.07% with the SRAMs (an estimate) | r37 (make release-1-4-checks) | met |
| Static IR drop | 2% per rail (tile 0.5%, top 1.5%) | tile 0.42% (so); top 1.35% VDD and 1.19% VSS (so) | r37 | met |
| Routing, DRC and LVS | clean | both levels clean (so), within what the checks cover (below) | r37 | met |
| Clock slew and port skew | sign-off limits | top clock slew 59.2 ps at TT against 60 ps, port skew 39.4 ps against 47.05 ps (so) | r37 | met |
| Data slew | 320 ps | top worst 285 ps at SS (so) | r37 | met |
| ECO bounds of release 1.4 | the stage's counts from the plan, no start cell moved or resized | 58 cells added (at most 68), 22 removed (25), 0 moved, 0 resized, 134 nets routed again (195) (so: goals) | r37 | met |
| Spares of release 1.2 | about 2% of cells, tile groups within about 12 um of every core point, top groups within about 25 um of every register | tile 156 (1.95%), 12.02 um; top 384 (2.04%), 24.98 um; 4 of the top's 64 spare flops used by release 1.3, none by 1.4 (none free within reach of the slave) | r33 (spare stage, plan) | met |
| Tile size | planned 20,000 cells | 8,040 at depth 4, nearest depth whose top routes | r06 | recorded |

The static drop, the sign-off command's power and every figure that
includes the SRAMs rest on the SRAMs' typical-only model, so they are
estimates. The port slacks come from the views' own extraction (make
release-top-views), which carries more capacitance than the sign-off
command's.

## What is closed and what is open

Closed:

* The specification (doc/), the reference model with its tests, the RTL of
  both levels, frozen at 9d930bc with the outlines (the plan, section RTL
  freeze), and changed since only for the banked trunk enables that run
  r15's setup miss called for, in release 1.1 for the overflow rule and in
  releases 1.3 and 1.4 for the ensemble switch, the commit channel and
  the resets of both domains, which are patches in eco/. The self-checking testbench passes with 100%
  line and branch coverage and the mutant bars at both levels. Every mutant
  that survives the release runs is caught by a project check (the top's
  survivor 4 by the extra bench alone) or proved equivalent (the release
  notes, Surviving mutants).
* Release 1.4: the 1.2 tile and the 1.4 top pass the sign-off command,
  also with `--release` (r37), lock, [frozen] and the ECO's goals included,
  from one `make signoff` of a clean checkout, in which release 1.0's to
  1.3's DEFs came out with their recorded checksums. Flat timing over
  sixteen 1.2 tiles, the own checks and the SRAM write watch pass on that
  build. The power-up load of the bench (`+test=load_switch +power_up_load`)
  fails on release 1.3's RTL and its pulsed points on the first 1.4 RTL. The
  change was reviewed (the design review, RE-1 to RE-6).
* Release 1.3: the 1.2 tile and the 1.3 top pass the sign-off command,
  also with `--release` (r35), lock, [frozen] and the ECO's goals included,
  from one `make signoff` of a clean checkout, in which release 1.0's to
  1.2's DEFs came out with their recorded checksums. Flat timing over
  sixteen 1.2 tiles, the own checks and the SRAM write watch pass on that
  build. The four failing cases of release 1.2 and a fifth found in review
  are tests of the bench (`+test=fabric_reset +races`), each failing on the
  RTL it was found on. The change was reviewed (the design review, SW-1 to
  SW-5).
* Release 1.2: both 1.2 configurations pass the sign-off command, also
  with `--release` (r33), lock, [frozen] and the spare stage's goals
  included, from one `make signoff` of a clean checkout, in which release
  1.0's and 1.1's DEFs came out with their recorded checksums. Flat timing
  over sixteen 1.2 tiles, the 1.2 tile's proof against release 1.1's RTL and
  the own checks, which count the spares, pass on that build. The spare
  tables are built by make. The change was reviewed (the design review,
  SP-1 to SP-12).
* Release 1.1: both 1.1 configurations pass the sign-off command, also
  with `--release` (r31), from one `make signoff` of a clean checkout of
  f2056c0. The change was reviewed (the design review, EC-1 to EC-6).
* Release 1.0: both levels pass the sign-off command, also with
  `--release`, from one `make signoff` of a clean checkout of 8336b81 (r29),
  lock included, and flat timing, the routed tile's equivalence proof and
  the project's own checks pass on the routed, extracted layout.
* The review cases of the plan and of the changes made for closure
  (the design review), each with its covering run.
* The hand-off views of each release (`make top-views`, `make
  eco-top-views`, `make spare-top-views`, `make release-top-views`, `make
  release-1-4-top-views`) and the integration notes, which say which views
  releases 1.2 to 1.4 changed, how
  a metal-only fix uses the spares, and the clock range that the crossings
  need.
* CI (`make ci`, 21 steps) in a fresh clone with an empty home folder:
  it passed all 21 steps on bac0af7 in 22 minutes, and later commits
  change the README and release notes only. On the release commit b525587, run beside the release build,
  it failed one step, the documents' syntax (a row of the run table wider
  than its column), in 30 minutes 40 seconds (r37).

Open:

* signoff/pending is empty: no check of the sign-off command is open.
* The top's survivor 4, the upper stream register's word gate not opened by
  reset, is still caught only by the extra bench and not by the design's own
  bench, and its equivalence proof from reset (`make proof-survivor-4`,
  tiles as logic, SRAMs as black boxes) ends undecided, so it is not part of
  `make signoff` (the release notes, Release 1.2, Survivor 4). The same job
  did not decide the bad mutant whose gate never opens either. It did find
  a shallower bad mutant, a fabric slave never selected, different at
  ahb_hreadyout (`make proof-survivor-4-unselected`, r32).
* The crossings keep the interface note's promises only while the clk
  period is less than half the hclk period, and a synchronizer that
  resolves a cycle late can refuse one lane write of a back-to-back load.
  In a reset of both domains inside CORE_RESET's lag the core may take the
  cleared switch's ensemble within one clk of its clearing; no test covers
  that moment (the release notes, Weaknesses of release 1.3). The proof that
  a reset of both domains at five hclk edges in a row leaves the core on
  ensemble 0 has no clk edge to spare as the clk period nears half the hclk
  period, and no project test drives that corner (the release notes,
  Weaknesses of release 1.4).
* The router took up and routed again neighbours of the changed nets: 358
  of the tie nets in release 1.2, about 300 of the ECO's 421 nets in
  release 1.3 and 36 of 98 in release 1.4. The bounds of 440 and 760 nets
  were set from the first two counts, and 1.4's (195) from 1.3's ratio
  before its run. Timing, slew and skew are unchanged.
* The tile is 8,040 cells against the planned 20,000 (r01, r06).
* Margins are thin at the top: clock slew 59.2 ps against 60 ps, hold
  +6.2 ps at FF (flat +7.6 ps), port register skew 39.4 ps against 47.05 ps,
  and the upper channel's fill with the spares 57.3% against 58% (59.0%
  routed).

The sign-off command's notes say what it does not check:

* DRC runs on a sample of the top's windows, 183 of 912 in each draw.
  Markers in rules that stock blocks also break are not judged.
* LVS extracts no devices, and at the top it traces the tiles only to their
  pins.
* The kit has no antenna rules.
* Equivalence holds scan_en at 0.
* The power leaves glitches out.

The release notes list these and the other known weaknesses.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the tests of the spare plan and table scripts on
small layouts, the documents' syntax, the function checks of the sign-off
command (lock, design, bench, coverage and mutants) at both levels, the
patched sources of release 1.1 with their model's tests and the 1.1 tile's
lock, design and bench checks, the patched sources of releases 1.3 and 1.4
with each top's lock, design and bench checks, the power-up load on release
1.3's RTL, where it must fail, the tile's gated-clock check, its replay of
the surviving control mutants and its proofs, the tile and top flows to
placement with their checks, the equivalence proof of the placed tile, and
the early sign-off of both placed levels.

    make signoff

builds release 1.4, the latest (`scripts/release_1_4.sh`). From a clean
build folder it builds release 1.0's layouts and views, release 1.1's ECO
tile and top, release 1.2's spare layouts and release 1.3's ECO top, checks
each release's DEFs against its recorded checksums (eco/release_1_0.sha256
to release_1_3.sha256), then applies the patches of eco/release_1_4/ to a
copy of release 1.3's patched sources, synthesizes the patched top and runs
the top's ECO on release 1.3's routed top (`make release-1-4-top`), streams
it and writes its views (`make release-1-4-top-gds release-1-4-top-views`,
which fail unless the top's LEF and pin list equal release 1.0's), runs the
sign-off command on signoff/jec_tile_1_2.toml and then
signoff/jec_top_1_4.toml, then flat timing (`make release-1-4-top-flat`),
the 1.2 tile's proof against release 1.1's RTL (`make spare-tile-equiv`),
the own checks on the 1.4 build (`make release-1-4-checks`), the SRAM write
watch on the 1.4 RTL and on release 1.2's, where it must fail (`make
release-1-4-commit-write release-commit-write-on-1-2`), and the bench's
power-up load on release 1.3's RTL, where it must fail (`make
release-1-4-load-on-1-3`). It fails unless every verdict is SIGNOFF PASS
and every check passes. The survivor 4 proof (`make proof-survivor-4`) is
not part of it, because it ends undecided. `make release-1-4-pictures`
draws the README's picture.

    make signoff-1.3

builds release 1.3 as its own commit `eeda64f` does with `make signoff`
(`scripts/release_1_3.sh`); `make release-pictures` draws its picture.

    make signoff-1.2

builds release 1.2 as its own commit `5123418` does with `make signoff`
(`scripts/release_1_2.sh`).

    make signoff-1.1

builds release 1.1 as its own commit `f2056c0` does with `make signoff`
(`scripts/release_1_1.sh`): release 1.0's layouts, the ECO of the tile, the
1.1 views, the sign-off command on signoff/jec_tile_1_1.toml and
signoff/jec_top_1_1.toml, flat timing, the ECO tile's proofs, the patched
bench on release 1.0's tile and the own checks (`make eco-checks`).

    make signoff-1.0

builds release 1.0 as its own commit `8336b81` does with `make signoff`:
both levels from a clean build folder to GDS (the post-route repair is each
level's scripted ECO stage on its routed database), the top's hand-off views
(`make top-views`), the sign-off command on signoff/jec_tile.toml and
signoff/jec_top.toml, flat timing (`make top-flat`), the equivalence proof
of the routed tile (`make tile-equiv-routed`) and the own checks (`make
checks`). Release 1.0's and 1.1's RTL, bench, model, vectors, patches,
constraints, configurations and layout scripts are unchanged since. The own
checks have changed: they take the bench list as a variable, replay one
more surviving mutant, and from release 1.2 count the spares, follow the
scan enable tree through hold buffers and judge every line of the floor
plan checks that they read. `make tile-views`, `make top-gds` and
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
`make tile-equiv-routed`, for release 1.1 `make eco-checks`,
`make eco-top-flat`, `make eco-tile-equiv`, `make eco-bench-on-1-0`, and
for release 1.2 `make spare-checks`, `make spare-top-flat`,
`make spare-tile-equiv` and the spare stage's own rules, and for release
1.3 `make release-checks`, `make release-top-flat` and `make
release-commit-write`, and for release 1.4 `make release-1-4-checks`,
`make release-1-4-top-flat`, `make release-1-4-commit-write` and `make
release-1-4-load-on-1-3`); each was seen to fail on a bad input:

| Check | Script | Result |
|---|---|---|
| Four-state simulation: no control output unknown after reset | scripts/check_xprop.py (`make check-xprop`) | pass on the 1.4 RTL (r37), the 1.3 RTL (r35), on the patched RTL of both levels (r33, r31) and on release 1.0's (r29) |
| The tile's gated clocks against the plan, and proofs of control variants that no clock shows | scripts/gating_tile_tb.sv, scripts/proof_tile_result.sv (`make check-gating check-proofs`) | pass (r37, r35, r33, r31, r29) |
| Each control mutant that survived a sign-off run (tile r27 to r31, top r30, r31 and r36) fails the gated-clock check | scripts/tile_variant.py, scripts/gating_tile_tb.sv (`make check-survivors`) | pass: all seven caught on the patched RTL (r37), stage3_reset_inverted among them, the top's survivor 30 in r36; fails on the equivalent variant sum_done_reset_high, which the bench passes |
| The routed tile equals the RTL, with scan held off | `make tile-equiv-routed`, `make eco-tile-equiv`, `make spare-tile-equiv` | the 1.2 tile proved equal to release 1.1's RTL (r37, r35, r33); release 1.0 proved (r29), fails on the routed netlist with one AND2 swapped for an OR2; the ECO tile found different from release 1.0's RTL (r31) |
| Scan shift through every chain, spare flops tied and on no chain | scripts/check_scan.py (`make check-scan`) | pass on the 1.2 tile and the 1.4 top: 24 chains, 30,126 flops, 444 tied spare flops left out (r37); fails with a spare flop's clock on clk or its scan enable on scan_en (r32) |
| Standard-cell power at TT, idle and quarter-load ratios | scripts/power_activity.py, scripts/power.tcl, scripts/check_power.py (`make check-power`) | pass: 1.88% and 34.48% on the routed, extracted 1.4 top with the 1.2 tile's wires, clocks propagated (r37) |
| Targets the command does not measure: utilization, channels, fill, SLVT share, gated flops, latency, with the spares counted | scripts/check_targets.py (`make check-targets`) | pass (r37); fails when a line of the floor plan checks it reads fails (r32) |
| Spare table: every spare input on a tie net of its group, outputs open, loads of a tie within the plan, count as planned | scripts/spare_table.py (`make spare-tile spare-top`), tests/spare | pass at both levels (r37); fails on the bad layouts of tests/spare (CI) |
| Release 1.0's and 1.1's DEFs rebuild with their recorded checksums | `make eco-release-1-0`, `make spare-release-1-1` | pass (r37); fails on a copy of the top's DEF with one byte changed (r31, r32) |
| The abstracts equal release 1.0's: tile LEF, top LEF and pin list | `make spare-tile-views release-1-4-top-views` (`release-top-views` for 1.3, `spare-top-views` for 1.2) | pass (r37; the 1.3 top's in r35, the 1.2 top's in r33) |
| Every row's supply rails reach an M5 strap of their net within 1.5 um of each end, beside the SRAMs excepted | flow/jec_top/rail_check.tcl (floorplan stage) | pass: 1.42 um (VDD) and 1.00 um (VSS) (r37); fails on r19's floor plan at 4.85 um |
| No cell across a fence's edge, no fenced cell in a foreign fence, no overlapping fences | flow/jec_top/fences.tcl (`make check-fences`, every stage, the spare stage and the 1.3 and 1.4 ECOs) | pass (r37); fails on r15's global-route database with the 21 cells that sign-off named |
| Flat timing across the hierarchy, both modes at SS and FF | scripts/flat_timing.tcl (`make top-flat`, `make eco-top-flat`, `make spare-top-flat`, `make release-top-flat`, `make release-1-4-top-flat`) | pass at SS and FF in both modes, the 1.4 top with sixteen 1.2 tiles (r37): setup +12.9 ps, hold +7.6 ps at FF |
| The patched bench fails on release 1.0's tile RTL | `make eco-bench-on-1-0` | fails as it must (r31); not run in the 1.2 to 1.4 builds |
| SRAM write watch: no write edge within a clk period of a change of the SRAMs' pins, no write from a lowered request, across core resets | tests/jec_commit_write_tb.sv (`make release-1-4-commit-write`, `make release-commit-write`, and `make release-commit-write-on-1-2`, which must fail) | pass on the 1.4 RTL (r37) and the 1.3 RTL (r35), 42 failures on release 1.2's RTL (r37) |
| Release 1.2's DEFs rebuild with their recorded checksums | `make release-1-2-checksums` | pass (r37); fails on a copy of the 1.2 top's DEF with one byte changed (r35) |
| Release 1.3's top DEF rebuilds with its recorded checksum | `make release-1-3-checksums` | pass (r37); fails on a copy of the 1.3 top's DEF with one byte changed (r36) |
| The bench's power-up load fails on release 1.3's RTL | `make release-1-4-load-on-1-3` | fails as it must, write 16 and its lane 7 refused at every point (r37); passes on the 1.4 RTL in the sign-off command's bench |
| The ECO's new cell and net names are free in the routed top | scripts/eco_cones.py (`--prefix`, release 1.4's cone stage) | pass (r37); fails with release 1.3's names, which the 1.3 top holds (r36) |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | plan (specification), interface note, design review, integration notes, release notes |
| rtl/ | SystemVerilog of the tile and the top |
| models/ | simulation models of the SRAM macro and the clock gate cell |
| model/ | Python reference model, vector generator and its tests |
| tb/ | self-checking top-level testbench |
| tests/cases/ | vectors generated by model/gen_vectors.py |
| tests/spare/ | tests of the spare plan and table scripts |
| eco/ | release 1.1's patches of the RTL, model, vectors and bench, release 1.3's and 1.4's patches of the RTL and bench (eco/release_1_3/, eco/release_1_4/), and release 1.0's to 1.3's DEF checksums |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, common and per level |
| tools/ | tool command lines, synthesis script and tool notes |
| signoff/ | sign-off configurations of every release, the specification's limits, the open items |
| designs/ | design descriptions for the sign-off command |
| scripts/ | floorplan checks and the other own checks |
| runs/ | run table, run records, sign-off excerpts and pictures |
