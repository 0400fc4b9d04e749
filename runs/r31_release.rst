Release 1.1: make signoff from a clean checkout of f2056c0, and the release runs
================================================================================

`make signoff`, which builds release 1.1, ran once from a clean checkout of
f2056c0 into an empty build folder, beside a copy of the specification's
locked limits. It built release 1.0's layouts of both levels and the top's
views, found the repaired DEFs of both levels equal to release 1.0's
recorded checksums, applied the patches, ran the tile's ECO stage, wrote
the views of the ECO tile and of the 1.1 top, ran the sign-off command on
jec_tile_1_1 and then jec_top_1_1, flat timing, the ECO tile's proofs, the
patched bench on release 1.0's tile and the own checks, and ended with
``failed: none`` after 82 minutes. The sign-off command was then run with
``--release`` on that build, the tile first.

::

  build/jec_tile/repair/repaired.def: OK
  build/jec_top/repair/repaired.def: OK
  Eco: 23 cells added, 6 removed: _15216_ _15219_ _15215_ _15217_ _15218_ _15214_
  Eco: 57 nets routed again
  Eco: routed, setup slack 13.3 ps, hold slack 6.2 ps
  Repair: 0 cells added
  Route: 0 router violations, 0 wiring faults, 0 antenna violations

The ECO tile's DEF has the same checksum as run r30's, so the ECO repeats
exactly. The ECO tile is proved equal to the patched RTL, and the proof
against release 1.0's RTL ends NOT-EQUIVALENT, as it must. The patched
bench's overflow run failed on release 1.0's tile (21 failures, then the
bench's limit).

============================== ===================== ======================
Figure                         jec_tile_1_1 (so)     jec_top_1_1 (so)
============================== ===================== ======================
Verdict, make signoff          SIGNOFF PASS          SIGNOFF PASS
Verdict, --release             SIGNOFF PASS          SIGNOFF PASS
Checks passed (release)        30                    32
lock                           0 of 2 locked files   0 of 2 locked files
                               changed               changed
[frozen]                       8 items kept, 0       4 items kept, 0
                               changes beyond the    changes
                               exceptions
Cells added, removed           23, 6                 0, 0
Cells resized, moved           0, 0                  0, not measured
Nets routed again              63                    not measured
Setup at SS                    +25.7 ps              +62.8 ps
Hold at FF                     +7.05 ps              +6.2 ps
Static drop                    0.32% VDD, 0.42% VSS  1.35% VDD, 1.19% VSS
Clock slew at TT               28.7 ps               59.2 ps
Port register skew at SS       5.5 ps                39.4 ps (47.05 ps)
Router markers, DRC, LVS       clean                 clean
============================== ===================== ======================

Flat timing over the sixteen ECO tiles passed in both modes: setup +13.3 ps
at SS (inside tile 10, the path from candidate_overflow[8]), hold +18.5 ps
at SS and +7.9 ps at FF. The own checks on the 1.1 build passed: no control
output unknown after reset, the tile's gated clocks, all seven surviving
control variants caught (59 to 1,375 gating failures each), both control
proofs, the scan shift through 24 chains and 30,118 flops, the targets and
the fences. Power at TT on the routed, extracted top with the ECO tile's
wires: 91.88 mW at full load, 31.67 mW at quarter load (34.47%) and
1.72 mW idle (1.87%), and 39.07% and 7.79% with the SRAMs' typical-only
figures, which are estimates.

The verdict lines of the release runs:

    SIGNOFF PASS jec_tile_1_1: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS jec_top_1_1: 32 passed; not applicable: antenna, faults

The figures lines of the release runs, tile first, wrapped here:

    figures: bench_power_from_ns=2122 bench_power_to_ns=2620.7
    bench_results_per_crossing=16 bench_crossing_cycles=26.48
    bench_latency_cycles=35 bench_latency_spread_cycles=0 synth_cells=8014
    die_area_um2=2161.7 core_area_um2=1965.5 cell_area_um2=1440.1
    wire_length_um=50672 power_mw=2.7753 period_ns=0.941
    setup_slack_ns=0.025689 hold_slack_ns=0.00705 timed_endpoints=6780
    exceptions=1 excepted_endpoints=0

    figures: bench_power_from_ns=2122 bench_power_to_ns=2620.7
    bench_results_per_crossing=16 bench_crossing_cycles=26.48
    bench_latency_cycles=35 bench_latency_spread_cycles=0 synth_cells=18778
    die_area_um2=89594 core_area_um2=88273 cell_area_um2=6105.7
    wire_length_um=1.1893e+06 power_mw=106.79 period_ns=0.941
    setup_slack_ns=0.062793 hold_slack_ns=0.006209 timed_endpoints=61490
    exceptions=10 excepted_endpoints=2152 max_delays_ns=0.941
    candidates_per_cycle=0.60423

The tile's release run left survivors 8, 17, 92, 93 and 113, and its run
within make signoff 8, 17, 30, 92, 93, 107 and 113, all replayed by make
check-survivors or proved equivalent (the release notes, section Release 1.1). The
top's run within make signoff left survivor 30, the stage 3 gate's reset
inverted in tile 9, which make check-survivors replays. Its release run left survivors 4 and 30. Survivor 4, the upper stream
register's word gate not opened by reset, is caught by the extra bench
alone, which does not count at a release, so the design's own bench catches
28 of 30 (93.3%, against 85%).

The excerpts r31_jec_tile_1_1_release.txt and r31_jec_top_1_1_release.txt
hold each release run's check lines without the first line, which names
the log folder, and the figures line, which is quoted above.

Release 1.0's checksums in eco/release_1_0.sha256 were taken from run r29's
build of 8336b81 before the ECO stage first ran. A clean build of 72b8b87,
the development build of r30 and this release build gave the same DEFs.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

These ran beside the release build, the first ones before its runs and the
rest after them, to see each new own check fail on a bad input and to widen
two samples:

* The patched bench's overflow run with release 1.0's tile and the failure
  limit lifted (``+failure_limit=100000``) failed 53 of its 64 forced
  results: all 16 ring-only, the 8 core overflows without a veto bit, all 16
  bare overflows and 13 of the 16 forced last candidates. The others carry a
  core overflow with a veto bit set, on which both rules agree.
* The same run with the patched tile ends ``BENCH PASS``, on which the step
  ``! grep -q '^BENCH PASS'`` of ``make eco-bench-on-1-0`` exits 1.
* A copy of the bench that expects one more forced result than it sends
  fails: ``BENCH FAIL at 2780.613 ns: 64 forced results checked, 64 sent``.
* The checksum check of the top's DEF, given a copy with one byte changed,
  prints ``FAILED`` and exits 1. The abstract's comparison, given a copy of
  release 1.0's LEF with its SIZE changed, exits 1 (``differ: byte 213,
  line 12``).
* scripts/eco_cones.py exits 1 on a register that the patched netlist lacks
  (``FAIL no register u_accumulate.context_missing``) and on two equal
  netlists (``FAIL the cone of u_accumulate.context_force$_DFF_P_/D is the
  same in both netlists``).
* A second DRC draw on the 1.1 top's GDS (``--only drc --seed 1``, 183
  other windows of the 912) passed: ``PASS  drc  3 of 3 items passed``,
  with 175,662 markers in the 15 rules that stock blocks also break, not
  judged. How many windows the two draws share was not counted.

