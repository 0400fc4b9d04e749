Release build of dd849f8: make signoff from a clean checkout, lock compared
===========================================================================

`make signoff` ran once from a clean checkout of commit dd849f8, into an
empty build folder, in a checkout that had a copy of the specification's
locked limits beside it, so that the lock check compared them. It built both
levels to GDS and the top's hand-off views, ran the sign-off command on the
tile and then on the top, flat timing, the equivalence proof of the routed
tile and the project's own checks, and ended with ``failed: none`` after 72
minutes. The sign-off command was then run with ``--release`` on that build,
the tile first.

Run r27 had done the same for commit 5393c38, but its tree is not the one
handed over (the top's extra bench changed after it), its checkout had no
copy of the locked limits beside it, and its views lacked a SPEF for each
corner and the tile's netlist with supply pins. The changes between the two
commits touch no RTL or constraint, and the one layout script among them
(the tile's abstract stage) only writes a netlist more. The layouts are the
same: the placed, routed and repaired DEFs of both levels have the same
checksums in both builds, and KLayout's layout comparison found both GDS
files equal in geometry (its output was not kept). Their bytes differ in
scattered 8-byte groups, which we take to be the stream's cell dates. That
was not traced further.

============================== ===================== ===================== ======================
Figure                         r27 (5393c38)         r28 jec_tile (so)     r28 jec_top (so)
============================== ===================== ===================== ======================
Verdict, make signoff          PASS, PASS            SIGNOFF PASS          SIGNOFF PASS
Verdict, --release             PASS, PASS            SIGNOFF PASS          SIGNOFF PASS
Checks passed (release)        28, 30                29                    31
lock                           not applicable        2 of 2 passed         2 of 2 passed
Setup at SS                    +32.3, +62.8 ps       +32.3 ps              +62.8 ps
Hold at FF                     +7.1, +6.2 ps         +7.1 ps               +6.2 ps
Static drop                    0.42%; 1.35%, 1.19%   0.42%                 1.35% VDD, 1.19% VSS
Clock slew at TT               28.7, 59.2 ps         28.7 ps               59.2 ps
Port register skew at SS       met, 39.4 ps          met                   39.4 ps (47.05 ps)
Router markers, DRC, LVS       clean                 clean                 clean
Power at TT, full load (own)   91.84 mW                                    91.87 mW, clocks
                                                                           propagated
Idle, quarter ratios (own)     1.88%, 34.47%                               1.87%, 34.47%
============================== ===================== ===================== ======================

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
tile's gated clocks, the replay of the five surviving control mutants
(each failed the gated-clock bench with 59 to 1,375 mismatched edges), the
proofs, the scan shift of all 24 chains (30,118 flops), the targets, the
fences and the power ratios. The routed tile's equivalence proof passed.
Before this run, the proof was seen to fail (not equivalent) on the routed
netlist with one AND2 swapped for an OR2, and the survivor check on the
equivalent variant sum_done_reset_high, which the bench passes (GATING
PASS, so no catch).

The power check now propagates every clock through the top's tree. On the
same layout that moved full load from 91.84 to 91.87 mW and idle from
1.88% to 1.87%.

The views (make top-views) were all written: the three SPEFs are copies of
the one extraction, and the port reports give the worst slack of each group
of ports at each corner (doc/integration.rst, Port timing). The views'
extraction carries more capacitance than the sign-off command's, 14% a net
on average (10% at the median) and 6% over all nets, compared net by net
between the views' SPEF and the sign-off command's SS extraction.

A second DRC draw on the same layout (``--only drc --seed 1``, run in the
working build of the same layout) checked 183 of the top's 912 windows and
passed, with 175,644 markers in the 15 rules that stock blocks also break.
How many windows the two draws share was not counted.

Excerpts of the release runs' reports are in r28_jec_tile_release.txt and
r28_jec_top_release.txt. They leave out each run's first line, which names
the log folder, and its figures line.

The mutant draw differs between runs. The tile's survivors were 8, 31, 92,
93, 107 and 113 in this build's own sign-off run and 8, 17, 31, 92, 93, 107
and 113 in its release run, against 0, 8, 92, 93, 107 and 113 in r27's
release run. Survivor 17 ('assign tile_active = cand_valid' stuck at 1) had
no replay in make check-survivors, so it was added as tile_active_high (the
gated-clock bench fails on it with 391 mismatched edges), and release 1.0 was
built again from that commit as run r29 (r29_release.rst). The top's only survivor, 4, is the
one that the extra bench catches outside a release.

Not checked here: the DRC windows that neither draw covered, and anything
the sign-off command's notes list (doc/release.rst, What the sign-off did
not check).
