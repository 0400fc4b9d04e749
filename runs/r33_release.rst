Release 1.2: make signoff from a clean checkout of 5123418, and the release runs
================================================================================

`make signoff`, which builds release 1.2, ran once from a clean checkout of
5123418 into an empty build folder, beside a copy of the specification's
locked limits. It built release 1.0's layouts of both levels and the top's
views and found their repaired DEFs equal to release 1.0's recorded
checksums, built release 1.1's ECO tile and top and found their DEFs equal
to release 1.1's recorded checksums, ran the spare stage at both levels,
wrote the spare tables and the 1.2 views, ran the sign-off command on
jec_tile_1_2 and then jec_top_1_2, flat timing, the 1.2 tile's proof and
the own checks, and ended with ``failed: none`` after 94 minutes. The
sign-off command was then run with ``--release`` on that build, the tile
first.

::

  build/jec_tile/repair/repaired.def: OK
  build/jec_top/repair/repaired.def: OK
  build/eco/jec_tile/eco/eco.def: OK
  build/eco/jec_top/jec_top.def: OK
  Spare: 132 spares and 24 tie cells in 12 groups, at most 10.29 um from their group's centre
  Spare: routed, setup slack 12.9 ps (-0.4), hold slack 8.2 ps (+0.0)
  Spares: every spare input on a tie net of its group, at most 20 loads a tie, every output open
  Spare: 320 spares and 64 tie cells in 32 groups, at most 3.02 um from their group's centre
  Spare: routed, setup slack 62.7 ps (-0.1), hold slack 8.3 ps (+0.0)
  Repair: not needed
  Route: 0 router violations, 0 wiring faults, 0 antenna violations

Both 1.2 DEFs and both spare tables are run r32's byte for byte. Their
checksums, for the release that starts from them:

::

  7890fa7e49f3a8ddfeba4ab09a5fdb820a8e0d67544cfdbe735028deb937b038  build/spare/jec_tile/spare/spare.def
  e0193113368340436caa2eb8c29ad0defccc9808d3f9228506f375d5a680e93c  build/spare/jec_top/spare/spare.def

============================== ===================== ======================
Figure                         jec_tile_1_2 (so)     jec_top_1_2 (so)
============================== ===================== ======================
Verdict, make signoff          SIGNOFF PASS          SIGNOFF PASS
Verdict, --release             SIGNOFF PASS          SIGNOFF PASS
Checks passed (release)        30                    32
lock, record                   pass, 20 of 20        pass, 22 of 22
[frozen]                       9 items kept, 0       9 items kept, 0
                               changes beyond the    changes beyond the
                               exceptions            exceptions
Cells added, removed           156, 0                384, 0
Cells resized, moved           0, 0                  0, 0
Nets routed again              48 (at most 60)       422 (at most 440)
Setup at SS                    +25.7 ps              +62.5 ps
Hold at FF                     +7.03 ps              +6.2 ps
Static drop                    0.32% VDD, 0.42% VSS  1.35% VDD, 1.19% VSS
Clock slew at TT               28.7 ps               59.2 ps
Port register skew at SS       5.5 ps                39.4 ps (47.05 ps)
Router markers, DRC, LVS       clean                 clean
============================== ===================== ======================

Flat timing over the sixteen 1.2 tiles passed in both modes: setup +12.9 ps
at SS (inside tile 13, at u_features.neighbour_max[0]), hold +18.5 ps at SS
and +7.9 ps at FF. The 1.2 tile is proved equal to release 1.1's patched
RTL. The own checks on the 1.2 build passed: no control output unknown
after reset, the tile's gated clocks, the surviving control variants, both
control proofs, the scan shift through 24 chains and 30,118 flops with the
448 tied spare flops on no chain, the targets with the spares counted
(utilization 57.99%, placed 74.90%, channel fill 49.5% and 57.3%, SLVT
1.45%, gated flops 97.95%) and the fences. Power at TT on the routed,
extracted top with the 1.2 tile's wires: 91.89 mW at full load, 31.68 mW
at quarter load (34.47%) and 1.72 mW idle (1.88%), and 39.07% and 7.79%
with the SRAMs' typical-only figures, which are estimates.

The verdict lines of the release runs:

    SIGNOFF PASS jec_tile_1_2: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS jec_top_1_2: 32 passed; not applicable: antenna, faults

The figures lines of the release runs, tile first, wrapped here:

    figures: bench_power_from_ns=2122 bench_power_to_ns=2620.7
    bench_results_per_crossing=16 bench_crossing_cycles=26.48
    bench_latency_cycles=35 bench_latency_spread_cycles=0 synth_cells=8014
    die_area_um2=2161.7 core_area_um2=1965.5 cell_area_um2=1460.2
    wire_length_um=50848 power_mw=2.7757 period_ns=0.941
    setup_slack_ns=0.025683 hold_slack_ns=0.007026 timed_endpoints=6780
    exceptions=1 excepted_endpoints=0

    figures: bench_power_from_ns=2122 bench_power_to_ns=2620.7
    bench_results_per_crossing=16 bench_crossing_cycles=26.48
    bench_latency_cycles=35 bench_latency_spread_cycles=0 synth_cells=18778
    die_area_um2=89594 core_area_um2=88273 cell_area_um2=6159.8
    wire_length_um=1.1896e+06 power_mw=106.8 period_ns=0.941
    setup_slack_ns=0.062491 hold_slack_ns=0.006209 timed_endpoints=61490
    exceptions=10 excepted_endpoints=2152 max_delays_ns=0.941
    candidates_per_cycle=0.60423

The tile's release run left survivors 8, 92, 93 and 113 (29 of 30 caught,
96.7%), and its run within make signoff 0, 8, 17, 30, 92 and 93, all
replayed by make check-survivors or proved equivalent, as in release 1.1.
The top's run within make signoff left survivor 30, the stage 3 gate's
reset inverted in tile 9, which make check-survivors replays, and the
design's own bench caught 93.3% of the top's mutants.Its release run left survivors 4 and 30 (28
of 30 caught by the design's own bench, 93.3%, against 85%). Survivor 4 is
caught by the extra bench alone, as in release 1.1, and its equivalence
proof is undecided (run r32).

The excerpts r33_jec_tile_1_2_release.txt and r33_jec_top_1_2_release.txt
hold each release run's check lines without the first line, which names
the log folder, and the figures line, which is quoted above.

CI (``make ci``, 16 steps) passed in a fresh clone with an empty home
folder on 5123418 in 19 minutes 20 seconds, while the release build ran
beside it, and on c4516f1 in 17 minutes 15 seconds, beside the release runs.

Not checked
~~~~~~~~~~~

* ``make signoff-1.1`` and ``make signoff-1.0`` did not run at this
  commit. The build rebuilt both releases' DEFs with their checksums.
* ``make proof-survivor-4`` is not part of make signoff. Its results are
  in run r32's record.
* DRC samples the top's windows, 183 of 912 in a draw. The release run's
  draw on the 1.2 top's GDS was clean, and a second draw on the same build
  (``--only drc --seed 1``) passed too: ``PASS  drc  3 of 3 items passed``,
  with 175,470 markers in the 15 rules that stock blocks also break, not
  judged. How many windows the two draws share was not counted.
