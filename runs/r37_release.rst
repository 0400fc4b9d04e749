Release 1.4: make signoff from a clean checkout of b525587 (r37), and its rebuild on a new machine (r38)
========================================================================================================

r37
---

`make signoff`, which builds release 1.4, ran once from a clean checkout of
b525587 into an empty build folder, beside a copy of the specification's
locked limits. It built releases 1.0 to 1.3 and found each release's DEFs
equal to its recorded checksums, applied the 1.4 patches, ran the top's ECO
on release 1.3's routed top, wrote the 1.4 views, ran the sign-off command on
jec_tile_1_2 and then jec_top_1_4, flat timing, the 1.2 tile's proof, the own
checks, the SRAM write watch and the power-up load on release 1.3's RTL,
where it must fail, and ended with ``failed: none`` after 112 minutes (CI
and the ``--release`` runs ran beside it for part of the time). The sign-off
command was then run with ``--release`` on that build, the tile first. Its
excerpts are r37_jec_tile_1_2_release.txt and r37_jec_top_1_4_release.txt.

The 1.4 top's DEF is run r36's byte for byte. Its checksum:

::

  9eb50c83c117a31cf1920eceaa6fcc83cd7421759dd9c30275226edadd6cd198  build/release_1_4/jec_top/eco/eco.def

============================== ===================== ======================
Figure                         jec_tile_1_2 (so)     jec_top_1_4 (so)
============================== ===================== ======================
Verdict, make signoff          SIGNOFF PASS          SIGNOFF PASS
Verdict, --release             SIGNOFF PASS          SIGNOFF PASS
Checks passed                  30                    32
lock, record                   pass, 20 of 20        pass, 22 of 22
Cells added, removed           156, 0 (against 1.1)  58, 22 (against 1.3)
Cells resized, moved           0, 0                  0, 0
Nets routed again              48 (at most 60)       134 (at most 195)
Setup at SS                    +25.7 ps              +62.5 ps
Hold at FF                     +7.03 ps              +6.2 ps
Static drop                    0.32% VDD, 0.42% VSS  1.35% VDD, 1.19% VSS
Clock slew at TT               28.7 ps               59.2 ps
Port register skew at SS       5.5 ps                39.4 ps (47.05 ps)
Mutants at --release           survivors 0, 8, 17,   survivors 4 and 30;
                               30, 92, 93, 107, 113  own bench 28 of 30,
                                                     20 of 20 control
Router markers, DRC, LVS       clean                 clean
============================== ===================== ======================

Flat timing over the sixteen 1.2 tiles passed in both modes: setup +12.9 ps
at SS (inside tile 13), hold +18.1 ps at SS and +7.6 ps at FF. ``make
spare-tile-equiv`` proved the 1.2 tile equal to release 1.1's patched RTL
again. The own checks passed on the 1.4 build: control outputs known after
reset, gating (and each replayed survivor failing as it must), scan shift of
the top with 24 chains and 30,126 flops (chain 23, the fabric's, 604 flops;
444 tied spare flops on no chain), power 91.90 mW at TT with quarter load
34.48% and idle 1.88%, targets and fences. The SRAM write watch passed on
the 1.4 RTL (36 trials, 72 write edges) and found 42 failures on release
1.2's RTL. The bench's power-up load found 2 ERROR responses on release
1.3's RTL, as it must.

CI (make ci, 21 steps) on b525587, run beside this build, failed one step,
the documents' syntax (a row of the run table wider than its column), in
30 minutes 40 seconds. The row was mended in the next commit, which
``make signoff`` does not read.

r38
---

The same ``make signoff`` ran from a clean checkout of f9ab55b, whose
changes after b525587 are records only, into an empty build folder on a new
machine, alone, and ended with ``failed: none`` after 104 minutes. Every
checksum matched, the 1.4 top's DEF has the checksum above, and the sign-off
figures, flat timing, own checks, the SRAM write watch (42 failures on 1.2)
and the power-up load on 1.3 (2 ERROR responses) equal r37's. The sign-off
command's runs inside it and then with ``--release`` printed:

::

  SIGNOFF PASS jec_tile_1_2: 30 passed; not applicable: macros, antenna, levels, faults
  SIGNOFF PASS jec_top_1_4: 32 passed; not applicable: antenna, faults

Excerpts: r38_jec_tile_1_2_signoff.txt, r38_jec_top_1_4_signoff.txt (inside
make signoff; the top's own bench left survivor 30 only with the extra
benches, 93.3% by the own bench alone) and r38_jec_tile_1_2_release.txt,
r38_jec_top_1_4_release.txt (``--release``; the same survivors as r37).

Not run at either commit: ``make signoff-1.0`` to ``signoff-1.3``, whose
DEFs these builds rebuilt with their checksums, and the survivor 4 proof,
which stays undecided.
