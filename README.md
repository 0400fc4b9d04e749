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

The picture is the placed top (373.7 x 239.8 um, run r06), with the tiles as
blocks and the top's own cells in the west band and the channels. It is made
by `make pictures` (scripts/small_picture.py) from the placed database.

## Targets

The design is **not signed off**. The tile partition `jec_tile` is signed off
(SIGNOFF PASS, run r11). The top `jec_top` is placed at the real clock, but its
global route still overflows, so it has no routed database and no whole
sign-off run. Figures come from commit `1fa041b` and name the run that made
them (records in runs/); "so" marks a figure of the sign-off command.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 0.941 ns | tile +27.8 ps (so); top +63.3 ps placed, -113.4 ps at global route | r11, r06 | tile met, top open |
| Hold, also at FF | 8 ps uncertainty | tile +8.4 ps at FF (so); top +19.4 ps at SS placed | r11, r06 | tile met, top open |
| Setup uncertainty and 5% OCV | 28 ps | in every SDC and report | | in place |
| Candidate input delay | 0.376 ns | in the SDC, met at placement | r06 | open |
| Result output delay | 0.329 ns | in the SDC, met at placement | r06 | open |
| AHB-Lite delays | 1.375 ns both ways | in the SDC, met at placement | r06 | open |
| Tile utilization | 58% | 57.99% (synthesized cell area over core) | r06 | met |
| Channels between tiles | at most 12 um | 11.77 um columns; 11.88, 10.26, 11.88 um rows | r06 | met |
| Channel fill | at most 58% | 19.9% lower, 27.4% upper at placement | r06 | met at placement |
| Latency | at most 44 cycles, equal for every tile | 35 cycles, spread 0 | bench workload | met in RTL simulation |
| Throughput | 16 candidates per crossing of 26.6 cycles | 16 per crossing at 26.48 cycles | bench workload | met in RTL simulation |
| SLVT share | at most 35% of cells | top 0.1% placed; tile 1.1% at depth 5 | r06, r03 | met at placement |
| Flops behind clock gates | at least 90% | every tile flop; top 98.75% after synthesis at depth 5 | r02, r04 | met |
| Idle power | at most 16% of full load | 0.85% (`make check-power`; top clocks ideal, top wires estimated, so optimistic) | check-power | open until the top is routed |
| Quarter-load power | at most 45% of full load | 30.4% (35.2% with the SRAMs at their typical-only figures, an estimate) | check-power | open until the top is routed |
| Static IR drop | 2% per rail (tile 0.5%, top 1.5%) | tile 0.46% (so); top below 1% by the flow's estimate at depth 5 (SRAMs at 5 mW, an estimate) | r11, r05 | tile met, top open |
| Tile size | planned 20,000 cells | 8,040 at depth 4, nearest depth whose top routes | r06 | recorded |

## What is closed and what is open

Closed: the specification (doc/), the reference model, the RTL of both levels,
the testbench with all twelve runs passing and the mutant checks passing at
both levels, and the tile partition, signed off at depth 4 with 100% line and
branch coverage (r11). The top flow reaches placement with scan at the real
clock, and CI holds both levels to their constraints and floorplan there.

Open:

* Review finding BU-1: the top's global route leaves 275 gcells over
  capacity at depth 4 (95,060 at depth 5), around the middle channel where it
  meets the column channels beside columns 1 and 2, and its global-route
  timing is -113.4 ps before repair. Detailed routing, GDS and the whole
  sign-off of the top have not been run, so the top's timing at FF, its IR
  drop and its power are not measured.
* The project's own checks (`make checks`: four-state outputs after reset,
  scan shift through all 24 chains, power ratios, targets) pass on the placed
  top, but the power figures use ideal top clocks and placement wires. The
  top's scan_en buffers carry the names of the nets they drive, which a
  simulator refuses; the scan check renames them in a copy, and the flow
  still has to be fixed. Flat timing after routing is not run.
* The tile is 8,040 cells against the planned 20,000 (r01, r06).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the function checks of the sign-off command
(lock, design, bench and mutants) at both levels, the tile and top flows to
placement with their checks, the equivalence proof of the placed tile, and the
early sign-off of both placed levels. `make tile-views` builds the routed tile
and its views, `make top-place` and `make top-groute` the top, `make pictures`
the pictures; build/ may be a link to a cache folder.

The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout,
Python 3 with pytest (and Pillow for the pictures), and the synthesis, layout,
equivalence and simulation tools named in tools/README.rst, which says which
tool runs each step. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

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
| signoff/ | sign-off configurations and the specification's limits |
| designs/ | design descriptions for the sign-off command |
| scripts/ | floorplan checks and other own checks |
| runs/ | run table, run records and pictures |
