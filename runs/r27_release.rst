Release build: make signoff from a clean checkout, and the release runs
=======================================================================

`make signoff` ran once from a clean checkout of commit 5393c38, into an
empty build folder. It built both levels to GDS and the top's hand-off
views, ran the sign-off command on the tile and then on the top, flat
timing and the project's own checks, and ended with ``failed: none``. The
top's layout is the same as run r26's (its repaired DEF has the same
checksum), and its figures match the record row that r26 wrote (record 22
of 22). The sign-off command was then run with ``--release`` on that build,
the tile first.

============================== ===================== ======================
Figure                         jec_tile (so)         jec_top (so)
============================== ===================== ======================
Verdict, make signoff          SIGNOFF PASS          SIGNOFF PASS
Verdict, --release             SIGNOFF PASS          SIGNOFF PASS
Setup at SS                    +32.3 ps              +62.8 ps
Hold                           +7.1 ps (FF)          +6.2 ps (FF)
Static drop                    0.42%                 1.35% VDD, 1.19% VSS
Clock slew at TT               28.7 ps               59.2 ps
Port register skew             met                   39.4 ps (47.05 ps)
Data slews over 320 ps         none                  none, worst 285 ps
Router markers, DRC, LVS       clean                 clean
Power at TT, workload          2.77 mW               106.78 mW (estimate)
============================== ===================== ======================

The verdict lines of the release runs:

    SIGNOFF PASS jec_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS jec_top: 30 passed; not applicable: lock, frozen, antenna, faults

The top's sign-off power counts each tile at its own run's power and the
SRAMs at their typical-only model, so it is an estimate. lock is not
applicable in a checkout that has no copy of the specification's locked
limits beside it; the limits themselves are committed under signoff/.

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
tile's gated clocks and proofs, the scan shift of all 24 chains (30,118
flops), the targets, the fences and the power ratios, from the bench's
workload, quarter-load and idle runs on the routed, extracted top:

=========== ========= ======== ========================================
Run         Power     Ratio    With the SRAMs (estimate)
=========== ========= ======== ========================================
workload    91.84 mW  100%     SRAMs 6.93 mW
quarter     31.66 mW  34.47%   39.07%
idle        1.73 mW   1.88%    7.80% (SRAMs 5.98 mW)
=========== ========= ======== ========================================

Excerpts of the release runs' reports are in r27_jec_tile_release.txt and
r27_jec_top_release.txt. They leave out three lines of each run: the first,
which names the log folder, the lock line (not applicable, as above) and the
figures line.
