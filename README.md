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

![Placed top: sixteen tiles, the SRAMs in the west band and the half hubs in the row channels](runs/jec_top_placed.png)

The picture is the placed top (373.7 x 239.8 um, run r15), with the
tiles as blocks and the top's own cells in the west band and the channels. It
is made by `make pictures` (scripts/small_picture.py) from the placed database.

## Targets

The design is **not signed off**. The tile partition `jec_tile` is signed off
(SIGNOFF PASS, runs r11 and r15). The top `jec_top` is routed to a GDS and
has had whole sign-off runs, but its detailed route leaves thousands of
router violations, so it fails. The top's figures come from its layout at
commit `ba6c034` (run r15), the tile's from r11, whose whole run was repeated on that commit with the same
verdict. Each figure names the run that made it (records in runs/); "so"
marks a figure of the sign-off command.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 0.941 ns | tile +27.8 ps (so); top -111.9 ps (so), 16 endpoints of the lower trunk to group 3 | r11, r15 | tile met, top open |
| Hold, also at FF | 8 ps uncertainty | tile +8.4 ps at FF (so); top +3.1 ps at its worst corner (so) | r11, r15 | tile met; top met on a layout with shorts |
| Setup uncertainty and 5% OCV | 28 ps | in every SDC, checked by sign-off at both levels | r11, r15 | in place |
| Candidate input delay | 0.376 ns | in the SDC; the top's ports are inside its slack | r15 | open with the top's slack |
| Result output delay | 0.329 ns | in the SDC; the top's ports are inside its slack | r15 | open with the top's slack |
| AHB-Lite delays | 1.375 ns both ways | in the SDC; the top's ports are inside its slack | r15 | open with the top's slack |
| Tile utilization | 58% | 57.99% (synthesized cell area over core) | make checks, r15 | met |
| Channels between tiles | at most 12 um | 11.77 um columns; 11.88, 10.26, 11.88 um rows; fill 19.8% and 25.4% | make checks, r15 | met |
| Outline at RTL freeze | fixed | tile 46.548 x 46.440 um, die 373.680 x 239.760 um (doc/plan.rst, RTL freeze) | | declared |
| Latency | at most 44 cycles, equal for every tile | 35 cycles, spread 0 (so) | r15 | met |
| Throughput | 16 candidates per crossing of 26.6 cycles | 16 per crossing at 26.48 cycles, 0.604 a cycle (so) | r15 | met |
| SLVT share | at most 35% of cells | 1.67% of all cells (tile 1.67%, top 1.68%) | make checks, r15 | met |
| Flops behind clock gates | at least 90% | 99.45% of all flops (tile 100%, top 98.1%) | make checks, r15 | met |
| Idle power | at most 16% of full load | 1.75%, and 7.54% with the SRAMs at their typical-only figures (an estimate); the top's wires estimated from placement, since its layout cannot be extracted | make checks, r15 | met on estimates |
| Quarter-load power | at most 45% of full load | 33.94%, and 38.32% with the SRAMs at their typical-only figures (an estimate) | make checks, r15 | met on estimates |
| Static IR drop | 2% per rail (tile 0.5%, top 1.5%) | tile 0.46% (so); top 2.06% VDD and 3.09% VSS fed at the bumps (so) | r11, r15 | tile met, top open |
| Routing, DRC and LVS | clean | tile clean (so); top 9,637 router violations left by the flow, 1,184 shorts (so) | r11, r15 | tile met, top open |
| Tile size | planned 20,000 cells | 8,040 at depth 4, nearest depth whose top routes | r06 | recorded |

## What is closed and what is open

Closed:

* The specification (doc/), the reference model with its tests, the RTL of
  both levels, frozen at 9d930bc with the outlines (doc/plan.rst, RTL
  freeze), and the self-checking testbench with twelve runs, which pass with
  100% line and branch coverage and the mutant bars at both levels.
* The review cases of the plan, including the second reading's stale-lane and
  fabric-reset cases (doc/design_review.rst), each with its covering run.
* The tile partition: SIGNOFF PASS on its routed GDS (r11, repeated for r15
  after the top's GDS merge streamed it again).
* The targets that do not depend on the top's layout: utilization, channels,
  outline, latency, throughput, SLVT share and clock gating.

Open:

* The top's detailed route. Every run of it has left thousands of router
  violations, mostly shorts on M6 and M7 over the tiles and cut spacing on
  V6, where the stream, candidate and hub buses meet the tiles' pin edges.
  Three layouts were routed in detail (r13 to r15), leaving 5,524, 11,225
  and 9,637 violations. With shorts in the layout the flow cannot extract
  it, so the top's hold repair on extracted wires, its flat timing and its
  power on extracted wires have not been run, and the whole sign-off fails
  (the items are in signoff/pending).
  Review finding BU-1 is therefore still open at detailed route, although
  the global route now leaves no overflow. A trial with half the M6 and M7
  straps (r16) routed to 3,673 violations and met timing at global route,
  but raised the static drop that already misses its share at the die's
  edges, so it is not in the flow.
* Also open, each in signoff/pending with its figure: setup on the lower trunk
  from its isolation enable to group 3 (-111.9 ps over about 300 um), the
  top's static drop at the die's edges where no bump lies wholly on the die,
  clock slew at 75 registers, the 1.44 ns slew of the scan enable's root net,
  and 21 hold buffers that straddle two fences. Flat timing (`make top-flat`)
  fails on the routed top for want of its extracted parasitics.
* The tile is 8,040 cells against the planned 20,000 (r01, r06).
* The sign-off command's record of the top (runs/signoff.csv) is written
  only once the top passes.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the function checks of the sign-off command (lock,
design, bench, coverage and mutants) at both levels, the tile and top flows to
placement with their checks, the equivalence proof of the placed tile, and the
early sign-off of both placed levels.

    make signoff

builds both levels from a clean build folder to GDS, runs the sign-off command
on the tile and then on the top, then flat timing (`make top-flat`) and the
project's own checks (`make checks`), and fails unless every verdict is
SIGNOFF PASS and every own check passes. The layouts and the two sign-off
runs take several hours. It has not yet been run end to end in one call:
for r15 its parts were run in turn (`make top-gds`, the two sign-off runs,
`make checks` and `make top-flat`).
`make tile-views` builds the routed tile and its views, `make top-groute`,
`make top-route` and `make top-gds` the top's stages, and `make pictures` the
pictures; build/ may be a link to a cache folder.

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
| Four-state simulation: no control output unknown after reset | scripts/check_xprop.py (`make check-xprop`) | pass on the RTL of both levels |
| Scan shift through every chain | scripts/check_scan.py (`make check-scan`) | pass on the routed netlists: the tile's chain of 1,338 flops, the top's 24 chains of 30,104 flops in all |
| Standard-cell power at TT, idle and quarter-load ratios | scripts/power_activity.py, scripts/power.tcl, scripts/check_power.py (`make check-power`) | pass: 1.75% and 33.94% (r15), with the top's wires estimated from placement |
| Targets the command does not measure: utilization, channels, fill, SLVT share, gated flops, latency | scripts/check_targets.py (`make check-targets`) | pass (r15) |
| Flat timing across the hierarchy, both modes at SS and FF | scripts/flat_timing.tcl (`make top-flat`) | fails on the routed top, because it needs the top's extracted parasitics, which extraction refuses while the layout has shorts; at the clock tree stage +19.8 ps of setup at SS and -4.9 ps of hold at FF (r15) |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | plan (specification), interface note, design review |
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
