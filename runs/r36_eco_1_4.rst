Release 1.4 development: the top's second ECO on release 1.3's routed top
=========================================================================

These runs built release 1.4's ECO on a rebuild of release 1.3, whose top
DEF came out with run r35's checksum, and judged it with one whole run of
the sign-off command on each level.

The fault
---------

After a power-up, release 1.3 refused a back-to-back load of the standby
ensemble from its third word. Every reset of both domains set switch_check,
commits waited for the switch to ensemble 0, and that switch rose only five
hclk edges after the release, so the first word's buffer was still pending
when the third word's first lane came. The new bench points
(``+test=power_up_load``, chained as ``+test=load_switch +power_up_load``)
show it on release 1.3's RTL (``make release-1-4-load-on-1-3``):

::

  BENCH FAIL at 1038.113 ns: power-up load with hresetn released 1.140 ns (1.21 clk cycles) after rst_n: write 16 (tree 1 lane 0) got ERROR at 114.363 ns
  BENCH FAIL at 1038.113 ns: power-up load with hresetn released 1.140 ns (1.21 clk cycles) after rst_n: write 23 (tree 1 lane 7) got ERROR at 134.363 ns
  BENCH FAIL at 1038.113 ns: power-up load with hresetn released 1.140 ns (1.21 clk cycles) after rst_n: ERROR reads 00000008 after the load

The fix keeps a five-edge history of the reset of both domains in place of
the quiet counter. Five edges in a row prove that the core took ensemble 0
in its own reset (the plan, section Clock range), so switch_check stays
clear. The first RTL of the fix passed all twelve power-up points. The
design review (RE-1) then found that a second rst_n pulse late in the same
fabric reset made a short stretch of CORE_RESET at hresetn's last edges,
which set switch_check again. A flag now keeps the result of a long reset
until hresetn rises, and three more bench points with a second pulse fail
on the first RTL (two of them) and pass on the second:

::

  BENCH FAIL at 55148.113 ns: power-up load with hresetn released 3.022 ns (3.21 clk cycles) after rst_n, rst_n low again for 6 cycles after 5 high: write 16 (tree 1 lane 0) got ERROR at 54221.863 ns

ECO
---

``make release-1-4-top`` with the cone script's names prefixed (release
1.3's ECO cells already hold the plain names, and the first run stopped at
the first new cell, whose name was taken; the cone script now fails on a
taken name, seen with the plain prefix):

::

  Cones: 11 roots, 52 cells
  Eco: u_ahb_slave.zero_taken$_DFF_P_ is a new flop
  Eco: 52 cells and 6 registers added, 0 of them on spare flops, 3 registers and 19 cells removed
  Eco: placed, setup slack 134.4 ps, hold slack 4.4 ps
  Repair: 0 cells added at placement
  Eco: 98 nets routed again
  Eco: routed, setup slack 62.6 ps, hold slack 7.6 ps
  Repair: not needed
  Route: 0 router violations, 0 wiring faults, 0 antenna violations

No spare flop lies within the 30 um reach of the slave's CTRL register
(release 1.3 took the four that did). The abstract and pin list came out
equal to release 1.0's.

Sign-off
--------

``signoff run signoff/jec_tile_1_2.toml``, then ``signoff run
signoff/jec_top_1_4.toml --record`` (runs/r36_jec_top_1_4_signoff.txt):

::

  SIGNOFF PASS jec_tile_1_2: 30 passed; not applicable: macros, antenna, levels, faults
  SIGNOFF PASS jec_top_1_4: 31 passed; not applicable: antenna, faults, record

The record check wrote the 1.4 top's row into runs/signoff.csv. Against
release 1.3 (r35):

================== ============ ============ ==========
Figure             1.3 (r35)    1.4 (r36)    Bound
================== ============ ============ ==========
cells_added        256          58           68
cells_removed      119          22           25
cells_moved        0            0            0
cells_resized      0            0            0
nets_rerouted      724          134          195
setup at SS        +62.5 ps     +62.5 ps
hold at FF         +6.2 ps      +6.2 ps
clock slew at TT   59.2 ps      59.2 ps      60 ps
port skew (clk)    39.4 ps      39.4 ps      47.05 ps
static drop        1.35, 1.19%  1.35, 1.19%  1.5%
flat setup at SS   +12.9 ps     +12.9 ps
flat hold at FF    +6.4 ps      +7.6 ps
fabric in, SS      +205.4 ps    +187.3 ps
================== ============ ============ ==========

The bound on nets routed again was set before the run from release 1.3's
ratio of neighbours to touched nets; the router took up 36 neighbours here.
The mutants drew a new set (the RTL changed): the own bench caught 28 of 30
(93.3%), the extra bench one more, and survivor 30 (the stage 3 gate of
tile 9 with its reset inverted) is the control variant stage3_reset_inverted
that the tile's gated-clock check catches (``make check-survivors``).

Not done in these runs: ``make signoff-1.3`` and the earlier releases'
sign-off (their DEFs were rebuilt with their checksums).
