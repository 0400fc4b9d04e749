Release 1.3 development: the top's ECO on release 1.2's routed top
==================================================================

These runs built release 1.3's ECO stage (flow/jec_top/eco_1_3.tcl) on a
rebuild of release 1.2, whose DEFs came out with run r33's checksums, and
judged it with the sign-off command's logic, timing, layout and project
groups. The RTL patch changed once during them, after the design review
(SW-1), so the last ECO holds seven new registers where the first held
four.

First ECO: cones placed at the mean of their pins
-------------------------------------------------

The first stage placed each new cell at the mean of the pins that it
connects and connected it to the synthesized netlist's nets, which in the
routed top are the roots of buffer trees. After routing:

::

  Eco: 225 cells and 4 registers added, 0 of them on spare flops, 2 registers and 105 cells removed
  Eco: routed, setup slack -907.0 ps, hold slack 5.1 ps
  Startpoint: u_ahb_slave.commit_switch$_DFFE_PP_ (hclk)
  Endpoint: u_rotation.in_use$_DFFE_PP_ (clk)
     3   35.7  564.9  252.5  381.8 ^ eco_cell_12/Y (INVx1_ASAP7_75t_R)
     3   34.3  544.3  356.5  738.3 ^ eco_cell_212/Y (AO21x1_ASAP7_75t_R)
     1   31.1  443.5  433.4 1171.7 v eco_cell_214/Y (NOR2x1_ASAP7_75t_R)
                            -667.5   slack (VIOLATED)

The rotation's registers lie from (37, 31) to (195, 119) um, and the cone of
its IN_USE read staged_rst_n at the root of the reset tree, so its cells sat
between them with 30 to 36 fF of unbuffered wire each. No spare flop was
taken either: the stage looked for spares of the CTRL register's own cell,
SDFHx2, and the spares are SDFHx1. The routed repair that followed
(the layout tool's routed repair, start cells locked; tools/README.rst) took the whole top as
its own and added 2,808 cells, buffering 4,735 long wires and resizing 480
cells, and setup ended at +1.1 ps.

Fixes, all in the next run: a new cell starts at the mean place of the roots
whose cones hold it (the cone script now writes them), and reads each signal
from its buffered copy whose driver is nearest that place; slew, load and
setup are repaired at placement with every start cell dont_touch; the
routed repair runs only where a slack got worse and below zero, also with
the start cells dont_touch; new registers take spares of their flop's scan
twin.

::

  Eco: u_ahb_slave.commit_switch$_DFFE_PP_ takes spare_g12_flop_0
  Eco: placed, setup slack 14.6 ps, hold slack 3.8 ps
  Repair: 5 cells added at placement
  Eco: routed, setup slack 62.6 ps, hold slack 7.8 ps
  Repair: not needed

Escaped names
-------------

The first sign-off run on that layout failed parasitics (seven nets without
parasitics) and power ("instance u_ahb_slave.full\[1\]$_DFFE_PP_:SI not
found"). The stage had renamed the registers with unescaped bus indices,
which the database keeps escaped. It now escapes them, and the next run
passed parasitics.

Review and the wait after a reset of both domains
-------------------------------------------------

The design review (design review, SW-1) found that a reset of both domains
inside CORE_RESET's lag let an acknowledge from a cleared request complete
the switch to ensemble 0. The slave now waits five hclk edges after such a
reset, which adds three registers. The review's bench of the case, run
again on the fixed RTL, ends with the core and STATUS both on ensemble 0.
The last ECO:

::

  Eco: u_ahb_slave.quiet[2]$_DFFE_PP_ is a new flop
  Eco: 236 cells and 7 registers added, 4 of them on spare flops, 2 registers and 105 cells removed
  Eco: placed, setup slack -10.5 ps, hold slack 2.1 ps
  Repair: 5 cells added at placement
  Eco: repaired, setup slack 134.4 ps, hold slack 1.9 ps
  Eco: 421 nets routed again
  Eco: routed, setup slack 62.6 ps, hold slack 6.2 ps
  Repair: not needed
  Route: 0 router violations, 0 wiring faults, 0 antenna violations

Sign-off of the last ECO
------------------------

``signoff run signoff/jec_top_1_3.toml --only logic,timing,layout,project``
after a whole run of jec_tile_1_2 (SIGNOFF PASS, 30 passed, tile setup
+25.7 ps, hold +7.03 ps at FF, equal to run r33):

::

  PASS  equiv        6 of 6 items passed
  PASS  crossings    6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  ERROR goals        6 of 11 items passed
          error candidates_per_cycle: this run measured no figure bench_results_per_crossing
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for jec_top_1_3

The goals and record errors are those of a run without the bench and
without a record row. The stage's counts against the bounds then written
into the configuration:

================== ============ ==========
Figure             Measured     Bound
================== ============ ==========
cells_added        256          271
cells_removed      119          125
cells_moved        0            0
cells_resized      0            0
nets_rerouted      724          760
setup at SS        +62.5 ps     (1.2: +62.5 ps)
hold at FF         +6.2 ps      (1.2: +6.2 ps)
clock slew at TT   59.2 ps      (1.2: 59.2 ps)
port skew          39.4 ps      (1.2: 39.4 ps)
================== ============ ==========

Not run here: the bench, coverage, mutants and gate simulation of the 1.3
top, DRC and LVS, flat timing and the own checks; the release run (r35)
runs them all.

Whole sign-off with the bench
-----------------------------

With the bench patch final (the fifth race included), one whole run of
``signoff run signoff/jec_top_1_3.toml --record`` on the last ECO wrote the
1.3 top's row of runs/signoff.csv and ended (excerpt in
r34_jec_top_1_3_signoff.txt):

::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        11 of 11 items passed
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jec_top_1_3: 31 passed; not applicable: antenna, faults, record

No mutant survived. The one that the design's own bench misses in the draw
of 30 is survivor 4 of the earlier releases (the upper stream register's word
gate not opened by reset), which the extra bench jec_gate_reset_tb catches.
Of the 20 control mutants, seven fell in the slave and one in the rotation
(switch_ensemble inverted, serve_buffer's toggle inverted or stuck, the tree
window's range check, lane_done stuck at 1, the lane-7 refusal, the pending
commit flag inverted, the rotation's idle), and the own bench caught all of
them.
