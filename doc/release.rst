Ruapehu-JEC releases
====================

Five releases have been made. Release 1.4 lets a host load an ensemble
from the first transfer after a power-up again, by a second ECO on the top,
and keeps release 1.2's tile. Release 1.3 repairs the top's ensemble switch
and commit channel by an ECO on release 1.2's routed top. Release 1.2 adds
spare cells to release 1.1's routed databases at both levels and changes
nothing else. Release 1.1 changes one rule of the tile's function by an ECO
on release 1.0's routed tile, and leaves the top's layout as it is.
Releases 1.0 to 1.3 stay buildable from their own commits, and from any
later one with ``make signoff-1.0`` to ``make signoff-1.3``.

Release 1.4
-----------

Release 1.4 is commit b525587. Its ports, pins, outline, abstracts and tile
are release 1.3's. It changes the top's slave, as a patch
(eco/release_1_4/rtl.patch) that make applies to a copy of release 1.3's
patched sources, and makes the change by an ECO on release 1.3's routed top.

The change
~~~~~~~~~~

Release 1.3 refused a back-to-back load of the standby ensemble from its
third word after every power-up. Every reset of both domains marked a switch
to ensemble 0 as needed, commits waited for it, and it rose only five hclk
cycles after the release. The interface note promises that a host writing
lanes back to back while the core is idle is not refused, and release 1.2
kept that promise after power-up.

In release 1.4 the slave keeps a five-edge history of the reset of both
domains in place of the quiet counter. It still holds every request for five
hclk edges after the reset. A reset of both domains at five edges in a row
shows that the core took ensemble 0 in its own reset (the plan, sections
Ensemble load and control and Clock range), so no switch is needed, and a
flag keeps that result until hresetn rises, so that a second rst_n pulse in
the same fabric reset does not undo it. An overlap of 8 hclk cycles, the
power-up minimum, gives at least five such edges. A shorter reset of both
domains sends a switch to ensemble 0 as in release 1.3, and the host waits
for SWAP_PENDING there, which the interface note states with the
staging-buffer rules. The interface note also gives a reset of both domains
its own list of rules, and says what happens to a commit whose request is
up: after a fabric reset alone it completes, and after a reset of both
domains it may or may not be written and COMMIT_PENDING reads 0.

The bench patch (eco/release_1_4/bench.patch) adds the power-up load,
chained into the run ``+test=load_switch +power_up_load``: fifteen
power-ups, each followed by 384 back-to-back writes of ensemble 1 from the
first transfer after hresetn's release, with every response checked,
REFUSED_WRITE and SWAP_PENDING read, a switch to ensemble 1 and 32
candidates whose results must come from the loaded trees. Twelve points
release rst_n 1 to 4 clk cycles before hresetn at three phases, and three
pulse rst_n again inside the fabric reset. ``make release-1-4-load-on-1-3``
must find the refusals on release 1.3's RTL, and two of the pulsed points
fail on the first 1.4 RTL (design review, RE-1).

The ECO
~~~~~~~

Release 1.3's ECO script runs again, on release 1.3's routed top, whose DEF
must have run r35's checksum (eco/release_1_3.sha256). The plan, section
Release 1.4 ECO, describes it. The cones of five changed registers and six
new ones hold 52 cells, the six new flops sit beside the CTRL register (no
free spare flop lies within 30 um), the three quiet flops and 19 dead cells
go, no buffer is needed, 98 nets are routed again and no repair is needed
on the extracted wires. The new cells and nets are named eco_1_4_*, since
release 1.3's hold the plain names. The spare gates near the slave are kept
for a metal-only change.

The [frozen] report
~~~~~~~~~~~~~~~~~~~

The 1.4 top is compared with release 1.3's DEF. Ports, pins, pin order and
outline are kept, and the goals bound what changed:

::

  PASS  frozen       4 of 4 items passed
  goals   cells_added 58 (at most 68), cells_removed 22 (at most 25),
          cells_moved 0 (at most 0), cells_resized 0 (at most 0),
          nets_rerouted 134 (at most 195)

The cells added are the 52 cone cells and the 6 new flops, and the cells
removed the 19 dead cells and the 3 quiet flops. The nets routed again are
the 98 touched nets and 36 neighbours that the router took up.

Figures
~~~~~~~

=================================== ===================== =====================
Figure                              Release 1.3 (r35)     Release 1.4 (r37)
=================================== ===================== =====================
Tile (release 1.2's in both)        +25.7 ps setup,       +25.7 ps setup,
                                    +7.03 ps hold at FF   +7.03 ps hold at FF
Top setup at SS (so)                +62.5 ps              +62.5 ps
Top hold at FF (so)                 +6.2 ps               +6.2 ps
Top clock slew at TT (so)           59.2 ps               59.2 ps
Top port skew (so)                  39.4 ps               39.4 ps
Static drop VDD, VSS (so)           1.35%, 1.19%          1.35%, 1.19%
Top cell area (so)                  6,172 um2             6,175 um2
Fabric input setup at SS (views)    +205.4 ps             +187.3 ps
Flat setup at SS                    +12.9 ps              +12.9 ps
Flat hold at SS, at FF              +18.1 ps, +6.4 ps     +18.1 ps, +7.6 ps
Power at TT, full load              91.90 mW              91.90 mW
Quarter load                        31.68 mW, 34.47%      31.68 mW, 34.48%
Idle                                1.73 mW, 1.88%        1.73 mW, 1.88%
With the SRAMs (an estimate)        39.07%, 7.79%         39.07%, 7.79%
Scan chain 23 (fabric flops)        601                   604
=================================== ===================== =====================

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of the release commit b525587,
into an empty build folder beside a copy of the specification's locked
limits, built releases 1.0 to 1.3, found their DEFs equal to the recorded
checksums, ran the top's ECO, the sign-off command on jec_tile_1_2 and then
jec_top_1_4, flat timing, the 1.2 tile's proof, the own checks, the SRAM
write watch and the power-up load on release 1.3's RTL, where it must fail,
and ended with ``failed: none`` (run r37, 112 minutes, with CI and the
``--release`` runs beside it for part of the time). The 1.4 top's DEF is
run r36's byte for byte. The sign-off command was then run with
``--release`` on that build for each level:

============ ============= ======================================================
Level        Verdict       Figures (so)
============ ============= ======================================================
jec_tile_1_2 SIGNOFF PASS  setup +25.7 ps at SS, hold +7.03 ps at FF, static
                           drop 0.42%, 2.78 mW at TT, 30 checks passed
jec_top_1_4  SIGNOFF PASS  setup +62.5 ps at SS, hold +6.2 ps at FF, clock slew
                           59.2 ps at TT, static drop 1.35% (VDD) and 1.19%
                           (VSS), routing, DRC and LVS clean, 32 checks passed
============ ============= ======================================================

The verdict lines:

    SIGNOFF PASS jec_tile_1_2: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS jec_top_1_4: 32 passed; not applicable: antenna, faults

Both configurations include the specification's locked limits, and lock,
[frozen], goals and record passed in both. The top's level check found the
tile's release run passing. The 1.4 top is shown equal to the 1.4 RTL: the
sign-off command's equivalence check proves the routed netlist equal to the
patched synthesis and its RTL check the synthesis equal to the patched
RTL. At a release the extra benches do not count. The tile's release run
left survivors 0, 8, 17, 30, 92, 93, 107 and 113, release 1.0's survivors
under their own or other numbers (30 is decision_valid stuck at 1), each
answered as in the table of release 1.0 (``make check-survivors``, ``make
check-proofs``). The top's left 4 and 30, answered as in the table of
release 1.1: 30 by ``make check-survivors`` (stage3_reset_inverted), 4 only
by the extra bench jec_gate_reset_tb. The design's own bench caught 28 of
the top's 30 mutants (93.3%) and 20 of 20 control mutants. signoff/pending
is empty.

Weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* The argument that a reset of both domains at five hclk edges in a row
  leaves the core on ensemble 0 has no clk edge to spare as the clk period
  nears half the hclk period (1.2 ns to spare at the rated clocks), and an
  overlap of 8 hclk cycles gives five such edges at worst, exactly the
  number needed. No project test drives that corner. The review's own bench,
  with synchronizers that resolve late at random, found no disagreement in
  7,500 resets at clk periods of 0.9 to 1.249 ns.
* The bench's pulsed points catch the first 1.4 RTL only where the second
  rst_n stretch falls at least about nine clk cycles before hresetn's
  release, and the point closest to the review's case passes on both RTLs.
  The bench cannot read STATUS while hresetn is low, so CORE_RESET's value at
  hresetn's last edges is inferred. The chained run ends at 57.6 us of its
  60 us watchdog, and the tree pool allows at most 16 power-up points.
* reset_history and the flag have no reset. A power-up shorter than the
  rules' minimum can leave switch_check unknown in simulation.
* No spare flop lies within reach of the slave, so the six new registers
  took new flops. The spare gates near the slave are left unused.
* The fabric input setup slack at SS fell from +205.4 ps to +187.3 ps in
  the views' port report, on the same path as in release 1.3.
* ``make signoff-1.0`` to ``signoff-1.3`` were not run at the release
  commit; the 1.4 build rebuilt their DEFs with their checksums and signed
  off the 1.2 tile again.
* The make fragment of release 1.4 repeats release 1.3's rules (views, flat
  timing, checks, picture) with its own paths, as release 1.3's repeated
  release 1.2's, because each release's fragment stays as it was built. Its
  build script repeats the step lists of releases 1.2 and 1.3 for the same
  reason.
* Release 1.3's weaknesses hold for 1.4 too, but for the figures above. The
  survivor 4 proof stays undecided.

Release 1.3
-----------

Release 1.3 is commit eeda64f. Its ports, pins, outline, abstracts and
tile are release 1.2's. It changes the top's slave, rotation and core
status unit, as a patch (eco/release_1_3/rtl.patch) that make applies to a
copy of release 1.1's patched sources, and makes the change by an ECO on
release 1.2's routed top.

The change
~~~~~~~~~~

Release 1.2 failed four cases with legal inputs:

* a fabric reset near the core's switch could leave the core on the old
  ensemble after a word of its reload had been written into it;
* a fabric reset a few ns after the first switch could put the core back on
  the never-loaded ensemble 0;
* STATUS could show SWAP_PENDING = 0 with IN_USE = ACTIVE while the core kept
  calibrating with the other ensemble;
* a core reset just after a commit's acknowledge could make the core write
  again from a request that the fabric had already lowered, while the
  payload changed under the write.

The causes were that the fabric and the core saw ACTIVE, IN_USE and the
commit request through separate synchronizers, which disagree for a few
cycles around a switch, and that the core's reset cleared an acknowledge
under a raised request. In release 1.3 a switch is a request of the commit
handshake, sent ahead of every commit sealed after the CTRL write, IN_USE is
the ensemble of the last switch that the core acknowledged, and SWAP_PENDING
covers a switch that is needed or whose request is up. A fabric reset alone
lets a request that is up run to rest and keeps its buffer, and loads ACTIVE
with the ensemble of the last switch sent. A reset of both domains clears
the channel and waits five hclk cycles before the next request. The core's
acknowledge has no reset. The interface note, the integration notes and the
plan (sections Ensemble load and control, Clock range and Release 1.3 ECO)
give the rules, and the interface note now states the clock range that the
crossings need: a clk period less than half the hclk period.

The bench patch (eco/release_1_3/bench.patch) adds five races to the run
``+test=fabric_reset +races``, each from its own power-up: the reload after a
switch with a fabric reset swept across the idle edge, the first switch with
a fabric reset a few ns after it, two CTRL writes back to back with a STATUS
read, a fabric reset inside CORE_RESET's lag, and a commit served as the core
leaves its reset followed by a reset of both domains. Each fails on release
1.2's RTL, and the last on the first version of the 1.3 RTL (design review,
SW-1). The bench's model now follows switch requests, kept commits and
resets of both domains. tests/jec_commit_write_tb.sv watches the SRAMs'
pins at every write edge across core resets: ``make release-commit-write``
passes on the 1.3 RTL with its check of the fabric's request, and
``make release-commit-write-on-1-2`` finds 42 failures on release 1.2's RTL.
The sign-off command runs it as an extra bench with the request check left
out, because that check reads the RTL's hierarchy.

The ECO
~~~~~~~

The ECO stage (flow/jec_top/eco_1_3.tcl) starts from release 1.2's routed
top, whose DEFs must have the checksums of run r33 (eco/release_1_2.sha256).
The plan, section Release 1.3 ECO, describes it. In short: the cones of 29
registers and 2 output ports (236 cells) come from the patched synthesis,
eight registers are renamed to their new flop type, four of the seven new
registers take spare flops of groups g12 and g25 and three are new flops,
IN_USE's old synchronizer goes and the fabric chain closes over it, 105 dead
cells go, the new cells are placed at their roots with every start cell
locked, 5 buffers repair slew and setup at placement with every start cell
untouchable, 421 nets are routed again, and no repair is needed on the
extracted wires. The spare gates are not used, since the synthesized cones
are mostly cells that the spare mix does not hold.

The [frozen] report
~~~~~~~~~~~~~~~~~~~

The 1.3 top is compared with release 1.2's DEF. Ports, pins, pin order and
outline are kept; netlist, clock tree, logic and placement are not kept
items, because the change is functional and its registers join the clock
tree, and the goals bound what changed:

::

  PASS  frozen       4 of 4 items passed
          ports, pins, pin_order, outline: 0 changes
  goals   cells_added 256 (at most 271), cells_removed 119 (at most 125),
          cells_moved 0 (at most 0), cells_resized 0 (at most 0),
          nets_rerouted 724 (at most 760)
  levels  jec_tile: build/signoff/jec_tile_1_2/report.json says PASS

The cells added are the 236 cone cells, the 5 buffers, the 3 new flops, the
4 spares and 8 renamed registers under their new names. The cells removed
are the 105 dead cells, the 2 flops of the old synchronizer and the 12 old
names. The nets routed again are the 421 touched nets and the neighbours that
the router took up and routed again.

Figures
~~~~~~~

=================================== ===================== =====================
Figure                              Release 1.2 (r33)     Release 1.3 (r35)
=================================== ===================== =====================
Tile (release 1.2's in both)        +25.7 ps setup,       +25.7 ps setup,
                                    +7.03 ps hold at FF   +7.03 ps hold at FF
Top setup at SS (so)                +62.5 ps              +62.5 ps
Top hold at FF (so)                 +6.2 ps               +6.2 ps
Top clock slew at TT (so)           59.2 ps               59.2 ps
Top port skew (so)                  39.4 ps               39.4 ps
Static drop VDD, VSS (so)           1.35%, 1.19%          1.35%, 1.19%
Top cell area (so)                  6,160 um2             6,172 um2
Fabric input setup at SS (views)    +576.7 ps             +205.4 ps
Flat setup at SS                    +12.9 ps              +12.9 ps
Flat hold at SS, at FF              +18.5 ps, +7.9 ps     +18.1 ps, +6.4 ps
Power at TT, full load              91.89 mW              91.90 mW
Quarter load                        31.68 mW, 34.47%      31.68 mW, 34.47%
Idle                                1.72 mW, 1.88%        1.73 mW, 1.88%
With the SRAMs (an estimate)        39.07%, 7.79%         39.07%, 7.79%
Scan chain 23 (fabric flops)        596                   601
=================================== ===================== =====================

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of the release commit, into an
empty build folder beside a copy of the specification's locked limits,
built releases 1.0 to 1.2, found their DEFs equal to the recorded
checksums, ran the top's ECO, the sign-off command on jec_tile_1_2 and then
jec_top_1_3, flat timing, the 1.2 tile's proof, the own checks and the SRAM
write watch, and passed (run r35, 52 minutes). The 1.3 top's DEF is run
r34's byte for byte. The sign-off command was then run with ``--release``
on that build for each level:

============ ============= ======================================================
Level        Verdict       Figures (so)
============ ============= ======================================================
jec_tile_1_2 SIGNOFF PASS  setup +25.7 ps at SS, hold +7.03 ps at FF, static
                           drop 0.42%, 2.78 mW at TT, 30 checks passed
jec_top_1_3  SIGNOFF PASS  setup +62.5 ps at SS, hold +6.2 ps at FF, clock slew
                           59.2 ps at TT, static drop 1.35% (VDD) and 1.19%
                           (VSS), routing, DRC and LVS clean, 32 checks passed
============ ============= ======================================================

The verdict lines:

    SIGNOFF PASS jec_tile_1_2: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS jec_top_1_3: 32 passed; not applicable: antenna, faults

Both configurations include the specification's locked limits, and lock,
[frozen], goals and record passed in both. The top's level check found the
tile's release run passing. The 1.3 top is shown equal to the 1.3 RTL: the
sign-off command's equivalence check proves the routed netlist equal to the
patched synthesis and its RTL check the synthesis equal to the patched
RTL. The tile's release run left survivors 92, 93 and 113, answered as in
release 1.1 (``make check-survivors``, ``make check-proofs``). The top's
release run left none with the extra benches, and its own bench caught 29
of 30 (96.7%), survivor 4 being the one it missed, and 20 of 20 control
mutants. signoff/pending is empty.

Weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* The crossings keep their promises only within a clock range, the clk
  period less than half the hclk period. At a reset of both domains the
  torn-word margin is then the only guard, 1.24 ns at the rated clocks.
* A synchronizer that resolves a change one cycle late can make a commit's
  round trip nine hclk cycles, and then refuses the first lane of a word
  written back to back. No bench can show this in a simulation without
  delays.
* In a reset of both domains inside CORE_RESET's lag, the core may take the
  cleared switch's ensemble within one clk of its clearing (design review,
  SW-2). The switch to ensemble 0 that follows sets both sides again, but no
  test covers that moment.
* The race scenarios sweep a few reset times and hclk phases, not every
  phase, and the fifth loads one tree of the standby ensemble rather than a
  whole one. No test predicts the refusal of a second word written just
  after a fabric reset while a kept commit holds its buffer.
* The SRAM write watch's pin check assumes a simulation without delays, and
  its request check, which reads the RTL's hierarchy, runs only in make.
* The router took up and routed again about 300 neighbours of the touched
  nets, and the bound on nets routed again was set from the measured count.
  Holding the other wires was not done, as in release 1.2.
* Four spare flops are used, and three new registers took new flops because
  no spare of their kind lay within 30 um. The spare gates are not used.
* The fabric input setup slack at SS fell from +576.7 ps to +205.4 ps in the
  views' port report, through the refusal logic of the new cones, and flat
  hold at FF from +7.9 ps to +6.4 ps.
* ``make signoff-1.0``, ``signoff-1.1`` and ``signoff-1.2`` were not run at
  the release commit; the 1.3 build rebuilt their DEFs with their checksums
  and signed off the 1.2 tile again.
* flow/jec_top/eco_1_3.tcl repeats the tile ECO's dead-logic sweep and
  placement loop and the spare stage's session preamble, since release 1.1's
  and 1.2's scripts stay as they were, and sets and clears the start cells'
  dont_touch in two places. The earlier release scripts keep their own step
  runners, while release 1.3's uses scripts/steps.sh.
* Release 1.2's weaknesses hold for 1.3 too, but for the figures above. The
  survivor 4 proof stays undecided.

Release 1.2
-----------

Release 1.2 is commit 5123418. Its function, ports, pins, outline,
abstracts and the placement of every release 1.1 cell are release 1.1's.
It adds groups of spare cells at both levels, so that the next fix can be
made in the metal layers alone. The plan, section Spare cells, derives the
count, mix and spacing.

The spares
~~~~~~~~~~

============ ====== ===================================== ============ ========== ===========================
Level        Groups Cells in a group                      Spare cells  Tie cells  Spacing
============ ====== ===================================== ============ ========== ===========================
jec_tile     12     2 INV, BUF, NAND2, NOR2, AOI21,       132          24         4 by 3 grid, every core
                    OAI21, XOR2, AO22, 2 SDFH, 2 TIELO                            point within 12.0 um of a
                                                                                  group centre
jec_top      32     INV, BUF, NAND2, NOR2, AOI21, OAI22,  320          64         every register within
                    XOR2, AO22, 2 SDFH, 2 TIELO                                   24.98 um of a group centre
============ ====== ===================================== ============ ========== ===========================

Every spare input is tied low by a tie cell of its own group, 13 or 14
inputs a tie, and every output is open. The spare flops' clock, scan enable,
scan input and data are tied, so they are on no scan chain and on no clock
tree. Spares are named spare_gNN_FUNCTION_K, tie cells sparetie_gNN_K and
their nets sparetie_gNN_K_low, and all are dont_touch in the database. make
writes the spare tables (build/spare/jec_tile/spares.csv and
build/spare/jec_top/spares.csv), and the table script fails unless every
connected pin of a spare is on a tie net of its group.

The spare stage (flow/common/spare.tcl) starts from release 1.1's routed,
repaired database of each level, whose DEF must have the checksum recorded
from a build of release 1.1 (eco/release_1_1.sha256). It removes the fill,
creates the spares and tie cells at the group centres from the plan, places
them with every existing cell locked, routes the tie nets, extracts, would
repair only where a slack got worse and below zero, fills again, and writes
the database, DEF, netlist and SPEF. Neither level is placed, clock-tree
built or routed again as a whole. The tile's LEF and the top's LEF and pin
list equal release 1.0's.

The [frozen] report
~~~~~~~~~~~~~~~~~~~

Both levels are compared with release 1.1's DEF. The spares and tie cells
are the only exception (spare_*, sparetie_*). The release run's items and
goals, condensed to a line for each group, for the tile:

::

  PASS  frozen       9 of 9 items passed
          ports, netlist, clock_tree, logic, placement, pins, pin_order, outline: 0 changes
          listed: 0 frozen.except names that match no change
          note: netlist: frozen.except allows 156 changes
          note: clock_tree: frozen.except allows 24 changes
          note: logic: frozen.except allows 24 changes
  goals   cells_added 156 (at most 156), cells_removed 0 (at most 0),
          cells_resized 0 (at most 0), cells_moved 0 (at most 0),
          nets_rerouted 48 (at most 60)

and for the top:

::

  PASS  frozen       9 of 9 items passed
          ports, netlist, clock_tree, logic, placement, pins, pin_order, outline: 0 changes
          listed: 0 frozen.except names that match no change
          note: netlist: frozen.except allows 384 changes
          note: clock_tree: frozen.except allows 64 changes
          note: logic: frozen.except allows 64 changes
  goals   cells_added 384 (at most 384), cells_removed 0 (at most 0),
          cells_resized 0 (at most 0), cells_moved 0 (at most 0),
          nets_rerouted 422 (at most 440)
  levels  jec_tile: build/signoff/jec_tile_1_2/report.json says PASS

The clock tree notes count the spare flops' tied clock pins. The nets
routed again are the tie nets and the neighbours that the router took up
and routed again: 24 signal nets in the tile, and 358 at the top, five of
them clock leaves, which keep their double-spacing rule. Unlike release
1.1's, the top's [frozen] table now compares placement, pins and outline as
well and counts the nets routed again, since the 1.2 top's DEF differs
from its start. Wires are not a kept item at either level, because the fill
moves and the router mends neighbours, so nets_rerouted bounds them.

Figures
~~~~~~~

Every figure of release 1.1 that the spares could move was measured again
on the 1.2 build (run r32, and again in the release run r33):

=================================== ===================== =====================
Figure                              Release 1.1 (r31)     Release 1.2 (r32)
=================================== ===================== =====================
Tile setup at SS (so)               +25.7 ps              +25.7 ps
Tile hold at FF (so)                +7.05 ps              +7.03 ps
Tile power at TT (so)               2.7753 mW             2.7757 mW
Top setup at SS (so)                +62.8 ps              +62.5 ps
Top hold at FF (so)                 +6.2 ps               +6.2 ps
Top clock slew at TT (so)           59.2 ps               59.2 ps
Top port skew (so)                  39.4 ps               39.4 ps
Static drop VDD, VSS (so)           1.35%, 1.19%          1.35%, 1.19%
Flat setup at SS                    +13.3 ps              +12.9 ps
Flat hold at SS, at FF              +18.5 ps, +7.9 ps     +18.5 ps, +7.9 ps
Power at TT, full load              91.88 mW              91.89 mW
Quarter load                        31.67 mW, 34.47%      31.68 mW, 34.47%
Idle                                1.72 mW, 1.87%        1.72 mW, 1.88%
With the SRAMs (an estimate)        39.07%, 7.79%         39.07%, 7.79%
=================================== ===================== =====================

No slack, slew or skew moved by more than 0.4 ps. The tile's timing models
moved by at most 1.46 ps of setup or hold at an input (tree_stream[19] at
SS) and 0.03 ps of clock latency, and the views' port slacks are release
1.0's exactly.

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of the release commit, into an
empty build folder beside a copy of the specification's locked limits,
built release 1.0's and 1.1's databases, found their DEFs equal to the
recorded checksums, ran the spare stage at both levels and the sign-off
command on jec_tile_1_2 and then jec_top_1_2, flat timing, the 1.2 tile's
proof and the own checks, and passed (run r33, 94 minutes). Both 1.2 DEFs
are run r32's byte for byte. The sign-off command was then run with
``--release`` on that build for each level:

============ ============= ======================================================
Level        Verdict       Figures (so)
============ ============= ======================================================
jec_tile_1_2 SIGNOFF PASS  setup +25.7 ps at SS, hold +7.03 ps at FF, static
                           drop 0.42%, 2.78 mW at TT, 30 checks passed
jec_top_1_2  SIGNOFF PASS  setup +62.5 ps at SS, hold +6.2 ps at FF, clock slew
                           59.2 ps at TT, static drop 1.35% (VDD) and 1.19%
                           (VSS), routing, DRC and LVS clean, 32 checks passed
============ ============= ======================================================

The verdict lines:

    SIGNOFF PASS jec_tile_1_2: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS jec_top_1_2: 32 passed; not applicable: antenna, faults

Both configurations include the specification's locked limits, and lock,
[frozen], goals and record passed in both. The top's level check found the
tile's release run passing. The routed netlists are shown equal to release
1.1's RTL at both levels: the sign-off command's equivalence check proves
each routed netlist equal to its synthesized one and its RTL check the
synthesized one equal to the RTL, which is release 1.1's at the top, and
``make spare-tile-equiv`` proves the 1.2 tile equal to release 1.1's
patched RTL with scan held off. No check needed an entry for the spares.
The tile's release run left survivors 8, 92, 93 and 113, all answered as in
release 1.1. The top's release run left survivors 4 and 30, as in release
1.1, so its own bench caught 28 of 30 (93.3%).
signoff/pending is empty.

Survivor 4
~~~~~~~~~~

The top's survivor 4 (the upper stream register's word gate not opened by
reset) was given to the equivalence tool in a sequential mode from reset
(``make proof-survivor-4``). The job compares jec_top's 84 output bits and
the pins of the two SRAMs, which are black boxes. The sixteen tiles are
built from release 1.1's patched RTL, so that their own control decides when
the streamed words are read. rst_n and hresetn are held low together for
three rounds of clk and hclk and one more clk edge, scan_en is held at 0,
every other input is free after reset, registers that no reset sets are
taken under the tool's strict default rule rather than its looser
chosen_after_reset, and glitches and crossings are not checked. The proof
ends INCONCLUSIVE, so survivor 4 stays open:

::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1879 s;
  no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold
  with unset_registers: chosen_after_reset

The job compared 84 outputs and 530 SRAM pins of a 166,644-cell netlist with
29,803 registers, and left 120,930 compare points undecided (run r32, 4
threads, 4.9 GB). The bad mutant, whose gate never opens outside reset, must
be found different, but under the same job it also ended INCONCLUSIVE after
1880 s. A difference of that mutant reaches a port only through a tile's
result, many cycles after an ensemble load, which is deeper than the search
went. A second bad mutant (``make proof-survivor-4-unselected``, added after
the release commit) has the same word gate as the survivor and ties the
fabric slave's select low. Under the same job it was found NOT-EQUIVALENT
at ahb_hreadyout in 4 frames after 256 s, so the job does see a difference
at the ports. With a budget of one second the proof target fails, as an
undecided proof must. The tool's suggestion, chosen_after_reset, lets a
pass say less and was not tried, because the bad mutant would first have to
fail under it.

With the tiles as black boxes as well, an earlier job found the mutant
different at the tiles' tree_stream pins: the mutant's gate is open one
clock edge less as reset ends, so the two designs copy a different word to
tiles 2 and 3. Whether a tile reads that word before it is loaded again is
what a box cannot show, so the tiles are built as logic. That job was run from
the working tree and its log was not kept.

Weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The router took up and routed again 358 neighbours of the top's tie nets,
  five clock leaves among them. Clock slew, port skew and every slack are
  as in release 1.1, and the leaves keep their spacing rule, but their
  wires are new. Holding every other wire while the tie nets are routed
  (as special nets in a scratch session, with the tie nets spliced back)
  was not done, and the top's bound of 440 nets was set from this count.
* The survivor 4 proof is undecided, and so is its job on the bad mutant
  whose gate never opens. The job was seen to fail only on a shallower bad
  mutant, a fabric slave that is never selected.
* The group centres meet the spacing of the plan, but a group's cells
  spread up to 10.3 um from the centre in the tile, so the nearest spare of
  one kind can be 16.3 um away (OAI21). No stage bounds that spread. Two top
  groups (g11 and g29) lie 1.4 um apart.
* The spares are PLACED, not FIXED, in the DEF, and dont_touch is in the
  database alone.
* The routed upper channel at the top is 59.0% full with fill left out
  (58.6% in release 1.1's routed DEF, measured the same way by command in
  r32), against the 58% that the plan sets at placement.
  The judged figure is placement's 56.9% with the spares' 0.4% added,
  57.3%, which is thin.
* The spares are 1.65% of the tile's synthesized cells and 1.70% of the
  top's, and about 2% with their tie cells.
* ``make signoff-1.0`` and ``make signoff-1.1`` were not run at the release
  commit. The 1.2 build rebuilt both releases' DEFs with their recorded
  checksums, but their sign-off configurations did not run there.
* DRC samples the top's windows. The release run's draw and a second draw
  (seed 1) on the 1.2 top's GDS are clean (r33), and their overlap was not
  counted.
* scripts/release_1_2.sh repeats the step runner of the earlier releases'
  scripts, which stay as they were.
* Release 1.1's and 1.0's weaknesses below hold for 1.2 too, but for the
  figures above.

Release 1.1
-----------

Release 1.1 is commit f2056c0. An overflow flag in any of the 25
regions now forces the energy to 16383, where release 1.0 looked at the nine
core regions alone, and a result forced so has tau 0. An overflowed region
still counts as 1023 in the median, the sums and the features. Ports,
latency, throughput and the result format are unchanged. The plan, section
Function, gives both rules.

The change
~~~~~~~~~~

Release 1.0's RTL, bench, model, vectors, constraints and flow scripts are
unchanged. The change is four patches in eco/, which ``make eco-source``
applies to a copy in build/eco/source:

============== ============================================================
Patch          Change
============== ============================================================
rtl.patch      the force is the OR of all 25 overflow flags, and tau is
               cleared with it
model.patch    the model's rule and its tests, and the vector generator's
               leaf tuning and coverage goals for forced candidates
vectors.patch  the vectors regenerated by the patched generator
bench.patch    the reference's rule, a direct check of every forced
               result, the patched vectors, and the overflow sequence
============== ============================================================

The overflow sequence sends ring-only, core and bare overflows (no veto bit
set) in every slot, 24 cycles apart so that each forced result's round
stage meets the next candidate's first accumulate, between crossings of
plain candidates, and then one crossing for each slot in which only the
last candidate is forced. It is the tile's run ``overflow`` and part of the
top's ``single,overflow``. With release 1.0's tile RTL the overflow run fails
(``make eco-bench-on-1-0``, run r30).

The ECO stage (flow/jec_tile/eco.tcl) starts from release 1.0's routed,
repaired tile, whose DEF must have release 1.0's checksum. It takes the
cones of the two registers that the patch changes from the patched
synthesis (scripts/eco_cones.py), brings them in, removes the cells of the
old cones that nothing else reads, places the new cells in free sites with
every other cell locked, routes the touched nets alone, repairs on
extracted wires and fills. The tile is not placed, clock-tree built or
routed again as a whole. Its abstract equals release 1.0's. The 1.1 top is
release 1.0's top database, checked by its checksum, with the ECO tile's
timing models, netlists, SPEF and GDS.

Cells changed
~~~~~~~~~~~~~

========== ======================================================== =======
Change     Cells                                                    Count
========== ======================================================== =======
added      eco_cell_0 to eco_cell_22: seven AND3 to AND5, one       23
           NAND2, three OR3 to OR5, twelve inverters
removed    _15214_ to _15219_: two AND5, two AND4, an AND3 and an   6
           inverter
resized    none                                                     0
moved      none                                                     0
========== ======================================================== =======

The ECO stage routed 57 nets again: the outputs of the 25 overflow and 9
veto flops and the 23 new nets. The sign-off command counts 63 nets whose
wires differ from release 1.0's. Nothing of the top changed.

The [frozen] report
~~~~~~~~~~~~~~~~~~~

The tile is compared with release 1.0's repaired DEF. Base layers and wires
are not kept, because new cells displace fill and the touched nets get new
vias from M1. The exceptions are the new cells, the six removed ones and the
two registers whose logic the change gives new cones. The release run's
items and goals, condensed to a line for each group:

::

  PASS  frozen       9 of 9 items passed
          ports, netlist, clock_tree, logic, placement, pins, pin_order, outline: 0 changes
          listed: 0 frozen.except names that match no change
          note: netlist: frozen.except allows 31 changes
          note: logic: frozen.except allows 2 changes
          note: placement: frozen.except allows 6 changes
  goals   cells_added 23 (at most 30), cells_removed 6 (at most 6),
          cells_resized 0 (at most 0), cells_moved 0 (at most 0),
          nets_rerouted 63 (at most 80)

The top's 1.1 DEF is release 1.0's byte for byte, which the sign-off command
refuses as a start. Its start is therefore release 1.0's routed netlist, so
the ports, netlist, clock tree and logic are compared, and the DEF's
checksum holds the placement and every wire. Condensed as above:

::

  PASS  frozen       4 of 4 items passed
          ports, netlist, clock_tree, logic: 0 changes
  goals   cells_added 0 (at most 0), cells_removed 0 (at most 0),
          cells_resized 0 (at most 0)
  levels  jec_tile: build/signoff/jec_tile_1_1/report.json says PASS

Verdicts
~~~~~~~~

One `make signoff` from a clean checkout of the release commit, into an
empty build folder beside a copy of the specification's locked limits,
built release 1.0's databases, found both repaired DEFs equal to release
1.0's recorded checksums, applied the ECO and ran the sign-off command on
jec_tile_1_1 and then jec_top_1_1, flat timing, the ECO tile's proofs, the
patched bench on release 1.0's tile and the own checks, and passed (run
r31, 82 minutes). The sign-off command was then run with ``--release`` on
that build for each level:

============ ============= ======================================================
Level        Verdict       Figures (so)
============ ============= ======================================================
jec_tile_1_1 SIGNOFF PASS  setup +25.7 ps at SS, hold +7.05 ps at FF, static
                           drop 0.42%, 2.78 mW at TT, 30 checks passed
jec_top_1_1  SIGNOFF PASS  setup +62.8 ps at SS, hold +6.2 ps at FF, clock slew
                           59.2 ps at TT, static drop 1.35% (VDD) and 1.19%
                           (VSS), routing, DRC and LVS clean, 32 checks passed
============ ============= ======================================================

The verdict lines:

    SIGNOFF PASS jec_tile_1_1: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS jec_top_1_1: 32 passed; not applicable: antenna, faults

Both configurations include the specification's locked limits, and lock,
[frozen], goals and record passed in both. The top's level check found the
tile's release run passing on the same GDS and RTL. Flat timing over the
sixteen ECO tiles passes at SS (setup +13.3 ps, hold +18.5 ps) and FF (hold
+7.9 ps) in both modes. The ECO tile's netlist is proved equal to the
patched RTL (``make eco-tile-equiv``), and the same proof against release
1.0's RTL ends NOT-EQUIVALENT. The patched bench's overflow run fails on
release 1.0's tile (``make eco-bench-on-1-0``). The own checks pass on the
1.1 build, and power at TT on the routed, extracted top is 91.88 mW at full
load, 31.67 mW at quarter load (34.47%, 39.07% with the SRAMs' estimate) and
1.72 mW idle (1.87%, 7.79% with the SRAMs' estimate). signoff/pending is
empty.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant check passes at both levels. The tile's survivors in r30 and r31
were 0, 8, 17, 30, 92, 93, 107 and 113, release 1.0's survivors under their
own or other numbers, and make check-survivors and make check-proofs answer
each as in release 1.0 (table below). The top's survivors were two:

====== ====== ============================================= ==========================================
Level  Mutant Change                                        Answered by
====== ====== ============================================= ==========================================
top    30     the stage 3 gate's reset inverted in tile 9   make check-survivors, stage3_reset_inverted
                                                            (fails, 535 gating failures)
top    4      the upper stream register's word gate not     extra bench jec_gate_reset_tb, which the
              opened by reset                               sign-off command runs outside a release
====== ====== ============================================= ==========================================

At the release run the design's own bench caught 28 of the top's 30
mutants (93.3%, against 85%), and 26 and 28 of the tile's 30 in r30 and
r31.

Weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's survivor 4 (its upper stream register's word gate not opened by
  reset) is still caught only by the extra bench, which does not count at a
  release. The word register has no reset and is loaded again before every
  use, so no port shows the mutant in any cycle. A probe bound to the clock
  gate cells does catch it in the design's own bench, but the sign-off
  command's design check refuses a bench that binds into the design.
* The ECO took 6.6 ps of the tile's setup slack (+32.3 to +25.7 ps at SS,
  so): the 25 overflow flops' outputs drive the new cone as well.
* The cones are those of the registers that the patch is known to change,
  named in flow/jec_tile/eco.mk. Synthesis restructures much of the tile
  for any change, so the script cannot find them by comparing netlists. The
  proof of the ECO tile against the patched RTL is what shows that nothing
  else needed a change.
* The top's [frozen] table compares the netlist only, and its layout rests
  on the DEF's checksum.
* The patched bench fails on release 1.0's tile only where the two rules
  differ. With its failure limit lifted, the overflow run failed 53 of its
  64 forced results there: all 16 ring-only overflows, the 8 core overflows
  without a veto bit, all 16 bare overflows and 13 of the 16 forced last
  candidates. The others carry a core overflow with a veto bit set, which
  both rules force to 16383 with tau 0. ``make eco-bench-on-1-0`` stops at
  the bench's limit of 20 failures, inside the ring-only crossing.
* No make target compares eco/vectors.patch with what the patched generator
  writes. The comparison was run by command in r30 and found no difference.
* DRC samples the top's windows. The release run's draw on the 1.1 GDS and
  a second draw (seed 1) on the same GDS are clean. How many windows the
  two draws share was not counted.
* ``make signoff-1.0`` was not run at the release commit. Its script and
  release 1.0's sources are those of 8336b81, and the 1.1 build rebuilt
  release 1.0's layouts with their recorded checksums, but release 1.0's
  sign-off configurations did not run on them there.
* In CI the lock check is not applicable, since a fresh clone has no copy of
  the locked limits beside it. It ran in r30 and r31.
* Release 1.0's weaknesses below hold for 1.1 too, but for the figures that
  the table above gives anew.

Release 1.0
-----------


Release 1.0 is commit 8336b81. It holds the whole design at full size: the
RTL of the tile and the top with their testbenches, reference model and
vectors, the constraints of both modes, the synthesis, floorplan, scan, power
grid, placement, clock tree, routing and ECO scripts of both levels, the
sign-off configurations with the specification's limits, the hand-off view
scripts (`make top-views`), the plan, interface note, design review and
integration notes, and the run records. Both levels are signed off.

Three earlier release builds are superseded. The build of commit 57904ae
(run r19) signed off the tile but not the top, whose route left 73
violations. The build of commit 5393c38 (run r27) signed off both levels,
but its tree is not the one handed over: the extra bench of the top changed
after it, and its views had one SPEF for all corners and no tile netlist
with supply pins. The build of commit dd849f8 (run r28) signed off both
levels with the lock compared, but its tile release run left a mutant
survivor (17) that no project check replayed yet. Release 1.0's layout is
the same as r27's and r28's (the same placed, routed and repaired DEFs).

Verdicts
~~~~~~~~

One `make signoff` from a clean checkout of the release commit, into an
empty build folder, built both levels to GDS and the top's views, ran the
sign-off command on the tile and then on the top, flat timing, the
equivalence proof of the routed tile and the project's own checks, and
passed (run r29). The checkout lay beside a copy of the specification's
locked limits, so the lock check compared them. The sign-off command was
then run with ``--release`` on that build for each level:

======== ============= ==========================================================
Level    Verdict       Figures (so)
======== ============= ==========================================================
jec_tile SIGNOFF PASS  setup +32.3 ps at SS, hold +7.1 ps at FF, static drop
                       0.42%, 2.77 mW at TT, 29 checks passed
jec_top  SIGNOFF PASS  setup +62.8 ps at SS, hold +6.2 ps at FF, clock slew
                       59.2 ps at TT, static drop 1.35% (VDD) and 1.19% (VSS),
                       routing, DRC and LVS clean, 31 checks passed
======== ============= ==========================================================

The verdict lines:

    SIGNOFF PASS jec_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS jec_top: 31 passed; not applicable: frozen, antenna, faults

Flat timing across all sixteen tiles with their parasitics passes at SS
(setup +19.6 ps, hold +18.5 ps) and FF (hold +7.9 ps) in both modes. The
top's record row in runs/signoff.csv was written by run r26 on the same
layout, and the release build matched it.

Open items
~~~~~~~~~~

signoff/pending is empty. The thin margins of the top are listed under
Known weaknesses.

Power
~~~~~

Standard-cell power at TT from the bench's workload, quarter-load and idle
runs, with each tile's own extracted wires and the top's routed, extracted
wires, all clocks propagated (`make check-power`, run r29):

============ ========= ============ ======== ================================
Run          Power     Ratio        Target   With the SRAMs (an estimate)
============ ========= ============ ======== ================================
full load    91.87 mW                        98.80 mW
quarter load 31.67 mW  34.47%       45%      39.07%
idle         1.72 mW   1.87%        16%      7.79%
============ ========= ============ ======== ================================

The SRAMs' figures rest on a model with a typical view only, so every figure
that includes them is an estimate.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off command's mutant check passes at both levels. Its draw of
mutants and stimuli differs from run to run, so the survivors differ too.
The table lists every survivor of the sign-off runs of r27 to r29, each with
the project's own test or proof that catches it or shows it equivalent.

====== ====== ============================================= ==========================================
Level  Mutant Change                                        Answered by
====== ====== ============================================= ==========================================
tile   0      accumulate_rst_n inverted in reset_pending    make check-survivors,
                                                            pending_accumulate_inverted (fails)
tile   8      accumulate_rst_n stuck at 1                   make check-survivors,
                                                            accumulate_reset_high (fails)
tile   17     tile_active stuck at 1                        make check-survivors, tile_active_high
                                                            (fails)
tile   31,    decision_valid stuck at 1                     make check-survivors,
       107                                                  decision_valid_high (fails)
tile   92     the tree window never closes                  make check-survivors,
                                                            window_never_closes (fails)
tile   93     reset_pending stuck at 0                      make check-survivors, pending_low (fails)
tile   113    sum_done's reset value 1                      make check-proofs, sum_done_reset_high
                                                            (proved equivalent)
top    4      the upper stream register's word gate not     extra bench jec_gate_reset_tb, which the
              opened by reset                               sign-off command runs outside a release
====== ====== ============================================= ==========================================

Each variant of make check-survivors is the mutant written into a copy of
the tile's control, and the tile's gated-clock bench must fail on it. The
equivalent variant passes that bench, so the check fails on it, as it must.
In release 1.0's runs (r29) the tile's survivors were 0, 8, 17, 31, 92, 93,
107 and 113 in the sign-off run of make signoff and 8, 17, 31, 92, 93, 107
and 113 in the release run, and the top's was 4 in the release run alone.

What the sign-off did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These come from the notes of the release runs:

* DRC: the kit has no sign-off deck, so the flow's KLayout deck ran on 183
  of the top's 912 windows of 10 um, and on the whole tile. A second draw
  (seed 1) of 183 windows on the same layout was clean too. How many windows
  the two draws share was not counted. At
  the top, 175,934 markers in 15 rules that stock blocks also break are not
  judged (11,272 in 11 rules at the tile).
* LVS: no device is extracted. The GDS's metal and vias are traced to the
  cells' pins, the tiles are traced to their pins at the top and checked
  inside only in the tile's own run, and the SRAMs are black boxes with no
  layout.
* Antennas: the kit has no antenna rules, so none are checked.
* Equivalence: the netlists are compared with scan_en at 0, and the scan
  outputs are not compared. At the tile, 48 of 4,040 compare points rest on
  20,000 random cycles. The project's proof of the routed tile
  (`make tile-equiv-routed`) is a full proof of all of them, and the scan
  shift check covers the chains.
* Power: the activity comes from a simulation without cell delays, so glitch
  power is left out, and the SRAMs' power is an estimate.
* Timing: one set of RC rules serves every corner, and the SRAMs' timing at
  SS and FF is the typical view with 10% derates.

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's margins are small: clock slew 59.2 ps at TT against 60 ps, hold
  +6.2 ps at FF and port register skew 39.4 ps against 47.05 ps. A small
  change of the layout can take any of them over.
* At a release only the design's own bench counts for the mutant check, and
  there the top's survivor 4 stays (29 of 30 caught, 85% needed). The extra
  bench catches it outside a release.
* The SRAMs have no layout and a typical-only model: their timing at SS and
  FF is the typical figure with 10% derates, and their power is an estimate.
* The global route's repair and the clock tree change a great deal between
  small changes of the design (runs r13, r18, r19, r25), so a fix judged at
  one build can miss at the next.
* The views' SPEF comes from the layout tool's extractor, whose nets carry
  more capacitance than the sign-off command's (on r29, 14% a net on
  average and 6% over all nets).
* The review findings RR-10 and RR-11 have no check of their own: pins that
  jog under a tile strap and the ends of the tile M7 straps are judged only
  by the route and the static drop.
* The tile is 8,040 cells against the planned 20,000, because the function
  at depth 4 needs no more (the plan, section Tree depth).
* The abstract's SIZE is the L's bounding box, since the kit's technology LEF
  has no overlap layer, and the result pins stand 0.096 um inside the notch
  edge (the integration notes, section Pins).
