Release 1.3: make signoff from a clean checkout of eeda64f, and the release runs
================================================================================

`make signoff`, which builds release 1.3, ran once from a clean checkout of
eeda64f into an empty build folder, beside a copy of the specification's
locked limits. It built release 1.0's layouts and views, release 1.1's ECO
tile and top and release 1.2's spare layouts, and found each release's DEFs
equal to its recorded checksums. It then applied the 1.3 patches, ran the
top's ECO on release 1.2's routed top, wrote the 1.3 views, ran the
sign-off command on jec_tile_1_2 and then jec_top_1_3, flat timing, the 1.2
tile's proof, the own checks on the 1.3 build and the SRAM write watch, and
ended with ``failed: none`` after 52 minutes (CI ran beside it for its
first 13). The sign-off command was then run with ``--release`` on that
build, the tile first.

::

  build/jec_top/repair/repaired.def: OK
  build/eco/jec_top/jec_top.def: OK
  build/spare/jec_tile/spare/spare.def: OK
  build/spare/jec_top/spare/spare.def: OK
  Eco: 236 cells and 7 registers added, 4 of them on spare flops, 2 registers and 105 cells removed
  Repair: 5 cells added at placement
  Eco: 421 nets routed again
  Eco: routed, setup slack 62.6 ps, hold slack 6.2 ps
  Repair: not needed
  Route: 0 router violations, 0 wiring faults, 0 antenna violations

The 1.3 top's DEF is run r34's byte for byte. Its checksum, for a release
that starts from it:

::

  a65664e4d362dafec827a22af4645ad33c212236a468ed1aa4812fde2ba3e225  build/release_1_3/jec_top/eco/eco.def

============================== ===================== ======================
Figure                         jec_tile_1_2 (so)     jec_top_1_3 (so)
============================== ===================== ======================
Verdict, make signoff          SIGNOFF PASS          SIGNOFF PASS
Verdict, --release             SIGNOFF PASS          SIGNOFF PASS
Checks passed                  30                    32
lock, record                   pass, 20 of 20        pass, 22 of 22
[frozen]                       9 items kept, 0       4 items kept, 0
                               changes beyond the    changes
                               exceptions
Cells added, removed           156, 0 (against 1.1)  256, 119 (against 1.2)
Cells resized, moved           0, 0                  0, 0
Nets routed again              48 (at most 60)       724 (at most 760)
Setup at SS                    +25.7 ps              +62.5 ps
Hold at FF                     +7.03 ps              +6.2 ps
Static drop                    0.32% VDD, 0.42% VSS  1.35% VDD, 1.19% VSS
Clock slew at TT               28.7 ps               59.2 ps
Port register skew at SS       5.5 ps                39.4 ps (47.05 ps)
Mutants, own bench             survivors 92, 93, 113 29 of 30, 20 of 20
Router markers, DRC, LVS       clean                 clean
============================== ===================== ======================

The top's mutant draw left no survivor with the extra benches; the design's
own bench alone, which binds at a release, missed survivor 4 of the earlier
releases (the upper stream register's word gate not opened by reset), which
the extra bench jec_gate_reset_tb catches. Coverage is 100% of lines and
branches by the own bench. The draw of 20 control mutants put seven in the
changed slave and one in the rotation, all caught.

Flat timing over the sixteen 1.2 tiles passed in both modes: setup +12.9 ps
at SS (inside tile 13, at u_features.neighbour_max[0]), hold +18.1 ps at SS
and +6.4 ps at FF (1.2: +18.5 and +7.9 ps). ``make spare-tile-equiv``
proved the 1.2 tile equal to release 1.1's patched RTL again. The own checks
on the 1.3 build:

::

  PASS control outputs known in every cycle after reset
  GATING PASS
  PASS scan shift of the top: 24 chains, 30123 flops, 1594 cycles at 10 ns
  444 spare flops (60 in the top, 16 tiles of 24), with clock, scan enable and scan input tied, are on no chain and are left out of the count
  FIGURE power_workload_total_mw 91.9035
  FIGURE power_quarter_ratio_pct 34.47
  FIGURE power_idle_ratio_pct 1.88
  PASS power
  PASS targets
  Fence: no fences overlap, and every cell lies wholly inside or outside each fence

The fabric chain grew from 596 to 601 flops (seven new registers, two
removed), and four of the top's 64 spare flops are now registers, so 444
tied spare flops remain. The SRAM write watch passed on the 1.3 RTL
(36 trials, 72 write edges, each checked against the fabric's request) and
found 42 failures on release 1.2's RTL, as it must. A copy of the 1.2 top's
DEF with one byte changed fails release 1.2's checksum check
(``/tmp/bad_spare.def: FAILED``, run by command from the development build).

CI (make ci, 18 steps) passed in a fresh clone of eeda64f with an empty home
folder in 13 minutes 11 seconds.

Not run at the release commit: ``make signoff-1.0``, ``signoff-1.1`` and
``signoff-1.2``, whose DEFs this build rebuilt with their checksums, and the
survivor 4 proof, which stays undecided.
