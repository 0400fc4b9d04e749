Release 1.0: make signoff from a clean checkout of 8336b81, and the release runs
================================================================================

Run r28's tile release run left survivor 17 ('assign tile_active =
cand_valid' stuck at 1), which no project check replayed, so commit 8336b81
added it to make check-survivors as tile_active_high. `make signoff` then
ran once from a clean checkout of 8336b81, into an empty build folder,
beside a copy of the specification's locked limits. It built both levels to
GDS and the top's hand-off views, ran the sign-off command on the tile and
then on the top, flat timing, the equivalence proof of the routed tile and
the project's own checks, and ended with ``failed: none`` after 101
minutes, slowed by a CI run beside it. The sign-off command was then run with ``--release`` on that build,
the tile first.

The commit adds one variant to an own check, so the layout is r28's: the
placed, routed and repaired DEFs of both levels have the same checksums, and
KLayout's layout comparison finds both GDS files equal in geometry:

::

  jec_tile/gds/jec_tile.gds r28 and r29 equal in geometry
  jec_top/gds/jec_top.gds r28 and r29 equal in geometry

The sign-off command's extraction is the same as r28's but for its date
line, and so are the views' SPEF and port reports.

============================== ===================== ======================
Figure                         jec_tile (so)         jec_top (so)
============================== ===================== ======================
Verdict, make signoff          SIGNOFF PASS          SIGNOFF PASS
Verdict, --release             SIGNOFF PASS          SIGNOFF PASS
Checks passed (release)        29                    31
lock                           2 of 2 passed         2 of 2 passed
Setup at SS                    +32.3 ps              +62.8 ps
Hold at FF                     +7.1 ps               +6.2 ps
Static drop                    0.42%                 1.35% VDD, 1.19% VSS
Clock slew at TT               28.7 ps               59.2 ps
Port register skew at SS       met                   39.4 ps (47.05 ps)
Router markers, DRC, LVS       clean                 clean
============================== ===================== ======================

The verdict lines of the release runs:

    SIGNOFF PASS jec_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS jec_top: 31 passed; not applicable: frozen, antenna, faults

The figures lines of the release runs, tile first, wrapped here:

    figures: bench_power_from_ns=2122 bench_power_to_ns=2620.7
    bench_results_per_crossing=16 bench_crossing_cycles=26.48
    bench_latency_cycles=35 bench_latency_spread_cycles=0 synth_cells=8040
    die_area_um2=2161.7 core_area_um2=1965.5 cell_area_um2=1438.9
    wire_length_um=50375 power_mw=2.7749 period_ns=0.941
    setup_slack_ns=0.032274 hold_slack_ns=0.007077 timed_endpoints=6780
    exceptions=1 excepted_endpoints=0

    figures: bench_power_from_ns=2122 bench_power_to_ns=2620.7
    bench_results_per_crossing=16 bench_crossing_cycles=26.48
    bench_latency_cycles=35 bench_latency_spread_cycles=0 synth_cells=18778
    die_area_um2=89594 core_area_um2=88273 cell_area_um2=6105.7
    wire_length_um=1.1893e+06 power_mw=106.78 period_ns=0.941
    setup_slack_ns=0.062793 hold_slack_ns=0.006209 timed_endpoints=61490
    exceptions=10 excepted_endpoints=2152 max_delays_ns=0.941
    candidates_per_cycle=0.60423

The tile's release run left survivors 8, 17, 31, 92, 93, 107 and 113, and
its sign-off run within make signoff 0, 8, 17, 31, 92, 93, 107 and 113.
Every one of them is replayed by make check-survivors or proved equivalent
(doc/release.rst, Surviving mutants). The top's release run left survivor
4, which the extra bench catches outside a release.

Flat timing (make top-flat) on the routed, extracted top:

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     +19.6 ps     +18.5 ps
shift  SS     +177.8 ps    +18.5 ps
func   FF     not judged   +7.9 ps
shift  FF     not judged   +7.9 ps
====== ====== ============ ============

The project's own checks (make checks) passed: four-state outputs, the
tile's gated clocks, the replay of the six surviving control mutants (the
gated-clock bench failed on each, with 59 to 1,375 mismatched edges), the
proofs, the scan shift of all 24 chains (30,118 flops), the targets, the
fences and the power ratios (full load 91.87 mW, quarter load 34.47%, idle
1.87%, clocks propagated). The routed tile's equivalence proof passed. The
views were all written, and their port reports equal r28's.

Excerpts of the release runs' reports are in r29_jec_tile_release.txt and
r29_jec_top_release.txt. They leave out each run's first line, which names
the log folder, and its figures line, which is quoted above.

Not checked here: the DRC windows that no draw covered, and what the sign-off
command's notes list (doc/release.rst, What the sign-off did not check).
