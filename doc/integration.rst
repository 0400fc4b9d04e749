Ruapehu-JEC integration
=======================

Ruapehu-JEC is delivered to the chip as one hard block, jec_top. Its outline
is an L of 373.680 x 239.760 um, and the notch, from x = 224.208 um and
y = 119.880 um to the northeast corner, is left for the candidate sorter.
Candidates enter on the west edge and results leave on the notch's west edge,
which faces the sorter. The clocks, the resets, the AHB-Lite slave and the
scan ports are on the south edge. The block routes its signals on M2 to M7,
carries its supply mesh on M8 and M9 and is fed from a bump array on M9.
The function and the registers are given in the Ruapehu-JEC interface note,
and the floorplan is derived in the Ruapehu-JEC plan, section Floorplan.

Both levels are signed off in release 1.0 (commit 8336b81, run r29, whose
top layout is the same as runs r26's to r28's), in release 1.1 (commit
f2056c0, run r31), in release 1.2 (commit 5123418, run r33), in release 1.3
(commit eeda64f, run r35) and in release 1.4 (see the release notes for its
commit and run). The figures below come from run r29, with flat timing and
the project's own checks passing on the routed, extracted top, unless they
name another run. Releases 1.1 to 1.4 keep the top's pins and abstract, so
they hold for them too, but for the figures that their sections below give
anew.

Release 1.4
-----------

Release 1.4 changes one rule of a reset of both domains. After one in which
rst_n and hresetn were low together for at least 8 hclk cycles, as at
power-up, the core has taken ensemble 0 in its own reset, SWAP_PENDING
reads 0 at the release and the host may load the tree window from the first
transfer after both resets are released, as in release 1.2. Release 1.3
made the host wait for SWAP_PENDING to read 0 after every reset of both
domains, and a shorter overlap still needs that wait (see Resets). Ports,
pins, outline, blockages, supply pins, both abstracts and the tile are
release 1.3's, and so release 1.2's. ``make release-1-4-top-views`` writes
the 1.4 views into build/release_1_4/jec_top/views:

===================================== ====================================
Views                                 Release 1.4
===================================== ====================================
jec_top.lef, jec_top_pins.csv         unchanged, equal to release 1.0's
                                      (the make rules compare them)
jec_tile.*                            release 1.2's
jec_top_func.sdc, jec_top_shift.sdc   unchanged
jec_top.gds, jec_top.v, jec_top_pwr.v new: the ECO's cells in the top
jec_top_*.spef                        new: the touched nets and their
                                      neighbours routed again
jec_top_*.lib                         new
ports_*.rpt                           new: the fabric ports' slacks moved
                                      (below), the others not at all
===================================== ====================================

The fabric ports' worst slacks in the views' port reports, release 1.3 and
then 1.4 (make release-1-4-top-views, run r36):

================================= ================= ================= =================
Group                             SS (ps)           TT (ps)           FF (ps)
================================= ================= ================= =================
Fabric inputs, setup              +205.4, +187.3    +490.5, +488.0    +651.1, +649.6
Fabric inputs, hold               +16.3, +26.7      +20.7, +21.4      +15.6, +17.0
Fabric outputs, setup             +695.8, +715.9    +838.3, +849.8    +915.2, +922.5
Fabric outputs, hold              +162.9, +137.7    +82.0, +81.3      +50.2, +49.8
================================= ================= ================= =================

The worst setup path into the slave is the same as in release 1.3
(ahb_hready to data_tree_write, through the refusal logic), 18.1 ps slower
at SS.

Release 1.3
-----------

Release 1.3 changes how the block takes an ensemble switch and how a reset
of one domain meets a commit, as the Ruapehu-JEC interface note gives them
(sections Ensemble switch and Reset of one domain alone). The software sees
two differences. STATUS.SWAP_PENDING reads 1 until the core has taken the
last CTRL write's value, so a host that waits for it to clear may wait a
few cycles longer. After a fabric reset alone CTRL.ACTIVE holds the ensemble
of the last switch sent to the core, and a commit whose request was up is
still written. Ports, pins, outline, blockages, supply pins, both abstracts
and the tile are release 1.2's. ``make release-top-views`` writes the 1.3
views into build/release_1_3/jec_top/views:

===================================== ====================================
Views                                 Release 1.3
===================================== ====================================
jec_top.lef, jec_top_pins.csv         unchanged, equal to release 1.0's
                                      (the make rules compare them)
jec_tile.*                            release 1.2's
jec_top_func.sdc, jec_top_shift.sdc   unchanged
jec_top.gds, jec_top.v, jec_top_pwr.v new: the ECO's cells in the top
jec_top_*.spef                        new: the touched nets and their
                                      neighbours routed again
jec_top_*.lib                         new
ports_*.rpt                           new: the fabric ports' slacks moved
                                      (below), the others by at most
                                      1.1 ps
===================================== ====================================

The fabric ports' worst slacks in the views' port reports, release 1.2 and
then 1.3, with the path that sets the 1.3 figure:

================================= ================= ================= ================= ===========================================
Group                             SS (ps)           TT (ps)           FF (ps)           1.3 path
================================= ================= ================= ================= ===========================================
Fabric inputs, setup              +576.7, +205.4    +742.2, +490.5    +833.4, +651.1    ahb_hready to data_tree_write, through the
                                                                                        refusal logic of the new cones
Fabric inputs, hold               unchanged         +8.9, +20.7       +4.2, +15.6       hresetn to data_ctrl_hold
Fabric outputs, setup             +725.2, +695.8    +848.7, +838.3    +917.5, +915.2    IN_USE to ahb_hrdata[1]
Fabric outputs, hold              +151.2, +162.9    +97.6, +82.0      +67.5, +50.2      BUSY's synchronizer to ahb_hrdata[3]
================================= ================= ================= ================= ===========================================

Release 1.2
-----------

Release 1.2 adds spare cells to both levels and changes nothing that the
chip sees at the block's boundary. The function, ports, pins, outline,
blockages, supply pins and both abstracts are release 1.1's, and so release
1.0's. ``make spare-top-views`` writes the 1.2 views into
build/spare/jec_top/views:

===================================== ====================================
Views                                 Release 1.2
===================================== ====================================
jec_top.lef, jec_top_pins.csv,        unchanged, equal to release 1.0's
jec_tile.lef                          (the make rules compare them)
jec_top_func.sdc, jec_top_shift.sdc   unchanged
jec_top.gds                           new: the top and the tiles with
                                      their spares
jec_top.v, jec_top_pwr.v              new: 384 spare and tie cells added
jec_top_*.spef                        new: the tie nets and the
                                      neighbours routed again
jec_top_slow.lib, jec_top_typical.lib new: the top's timing models over
jec_top_fast.lib                      the 1.2 tile's models
jec_tile.v, jec_tile_pwr.v            new: 156 spare and tie cells added
jec_tile_*.spef                       new: the 1.2 tile's extraction
jec_tile_*.lib                        new: at most 1.46 ps of setup or
                                      hold at an input and 0.03 ps of
                                      clock latency moved
ports_*.rpt                           new, with release 1.0's slacks
===================================== ====================================

The spare tables list every spare and tie cell with its group, cell, kind
and location in um: build/spare/jec_tile/spares.csv for the tile (12
groups of 13 cells) and build/spare/jec_top/spares.csv for the top (32
groups of 12). The release 1.2 section of the release notes gives the mix.
The top's figures that moved (run r32):

=================================== ===================== =====================
Figure                              Release 1.1 (r31)     Release 1.2 (r32)
=================================== ===================== =====================
Top setup at SS (so)                +62.8 ps              +62.5 ps
Flat setup at SS                    +13.3 ps              +12.9 ps
Power at TT, full load              91.88 mW              91.89 mW
Quarter load, idle                  31.67 mW, 1.72 mW     31.68 mW, 1.72 mW
=================================== ===================== =====================

Using the spares
~~~~~~~~~~~~~~~~

A metal-only fix takes the spares nearest to the change from the spare
table, or by a query on the names in the database. It first marks the
spares that it will use as FIXED, since the DEF carries them as PLACED, and
then disconnects each used input from its tie net and connects it to the
fix's nets. Inputs that the fix leaves unused stay on their tie. A used
output is connected to the fix's net, and every other output stays open. A
spare flop's clock goes to the nearest leaf of the clock tree, with the
skew that the leaf gives, and its scan enable and scan input to ground or
to a chain. The fix then routes the changed nets alone, with the rest of
the wiring in place, as the sign-off command's closing notes describe. Its
sign-off configuration starts its [frozen] table from the 1.2 DEF, keeps
the placement and lists the changed nets as exceptions, so that the base
layers are shown to be unchanged. A tie cell whose inputs are all taken
may be left in place. At the top, expect the router to take up and route
again neighbours of the changed nets, as it did for the tie nets (358 in
run r32), unless the fix holds the other wires.

Release 1.1
-----------

Release 1.1 changes one rule of the result. An overflow flag in any of the
25 regions forces the energy to 16383, and a result forced so has tau 0.
In release 1.0 only the nine core flags forced the energy, and tau followed
the veto bits alone. The Ruapehu-JEC interface note, section Result output,
gives the fields.

The change is an ECO inside the tile. The top's layout, its abstract and
the tile's abstract are release 1.0's, so the block's outline, pins,
blockages and supply pins are unchanged. ``make eco-top-views`` writes the
1.1 views into build/eco/jec_top/views:

===================================== ====================================
Views                                 Release 1.1
===================================== ====================================
jec_top.lef, jec_tile.lef             unchanged, equal to release 1.0's
jec_top_pins.csv, jec_top.v,          unchanged, copies of release 1.0's
jec_top_pwr.v, jec_top_*.spef,
jec_top_func.sdc, jec_top_shift.sdc
jec_top.gds                           new: the top streamed with the ECO
                                      tile's layout
jec_top_slow.lib, jec_top_typical.lib new: the top's timing models over
jec_top_fast.lib                      the ECO tile's models
jec_tile.v, jec_tile_pwr.v            new: the ECO tile's netlists, with
                                      23 cells added and 6 removed
jec_tile_*.spef                       new: the ECO tile's extraction
jec_tile_*.lib                        new: the ECO tile's timing models
ports_*.rpt                           new, with the same slacks as
                                      release 1.0's
===================================== ====================================

The tile's models moved by at most 2.4 ps of setup or hold at an input and
0.03 ps of clock-to-output. The port slacks of the views are release 1.0's
exactly, and so are the top's sign-off slacks, drop, clock slew and skew
(run r31). What moved:

=================================== ===================== =====================
Figure                              Release 1.0 (r29)     Release 1.1 (r31)
=================================== ===================== =====================
Tile setup at SS (so)               +32.3 ps              +25.7 ps
Flat setup at SS                    +19.6 ps, tile 13     +13.3 ps, tile 10
Flat hold at FF                     +7.9 ps               +7.9 ps
Power at TT, full load              91.87 mW              91.88 mW
Quarter load, idle                  31.67 mW, 1.72 mW     31.67 mW, 1.72 mW
=================================== ===================== =====================

Pins
----

Every signal pin is 0.024 um wide and 0.084 um deep. The pins are fixed in
the floorplan stage and do not move in later stages.

=========== ===== ============================== =========================== ==========================
Edge        Layer Ports                          Position (um)               Order
=========== ===== ============================== =========================== ==========================
west        M4    cand_valid, cand_first,        x = 0, y = 78.636 to        set by the pin placer
                  cand_energy, cand_overflow,    173.580                     for wire length, not in
                  cand_veto, cand_position                                   bit order, and listed
                  (295 pins)                                                 pin by pin in
                                                                             jec_top_pins.csv
south       M5    AHB-Lite, hclk, hresetn        y = 0, x = 2.028 to 43.980  set by the pin placer
                  (92 pins)
south       M5    rst_n                          y = 0, x = 159.564
south       M5    clk, scan_en                   y = 0, x = 163.596 and      clk west of scan_en
                                                 163.692
south       M5    scan_in, scan_out (48 pins)    y = 0, x = 54.924 to        grouped by chain, see
                                                 334.668                     below
notch west  M4    res_data[0] to res_data[24],   x = 224.028 to 224.112,     bit order from the south,
                  res_valid                      y = 172.860 to 182.460      res_valid last, at a
                                                                             0.384 um step
=========== ===== ============================== =========================== ==========================

The north edge, the east edge and the notch's south edge carry no pins. The
scan ports of each tile's chain lie together under the middle of that tile's
column (chains 0 to 3 near x = 78 um, 4 to 7 near 136.5 um, 8 to 11 near
195 um, 12 and 14 near 253 um, 13 and 15 near 311.5 um). The top's chains
enter at x = 54.9 to 55.3 um (chains 16 to 20) and 334.2 to 334.7 um (21 to
23), and all eight leave at x = 119.2 to 119.9 um.

The result pins stand 0.096 um back from the notch edge, because the router
reads everything outside the outline as an obstruction and needs two M4
tracks of clearance. The sorter's wires must therefore enter the outline by
0.096 um on M4 to reach them. The abstract leaves M4 open 0.180 um deep along
the notch's west edge, and M4 and M5 open 0.084 um deep along the west and
south edges, so that every pin can be reached from outside. The pin list of
the views (see Views) gives the edge, layer and centre of every pin.

Supplies and bumps
------------------

The block has one supply domain, VDD and VSS, with no switched or retained
parts. The libraries put VDD at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF.

In the bands and channels the top's grid has M1 and M2 rails, M5 straps of
0.12 um at 5.832 um for each rail, M6 straps of 0.288 um at 5.4 um with
more beside every tile row's edge, and M7 straps of 0.544 um at 10.8 um.
Over each tile it has M6 straps at 10.8 um and M7 straps at 21.6 um, placed
from the tile's outline so that every tile is fed at the same points of its
own M5 straps (2.7 um apart). The tile M7 straps end 1.18 um before the
tile's pin edge. M8 and M9 carry a mesh of 1.6 um straps at 10.8 um for
each rail and nothing else.

The chip provides the bump array above M9, which the Ruapehu-JEC plan,
section Power grid, lays out. Each bump lands on its own rail's M9 straps
only. Each rail has 16 um pads at a 40 um pitch. The VDD array
starts 10 um from the west and south edges, and the VSS array is offset from
it by half a pitch in both directions, so that the pads of both rails form one
checkerboard at 20 um. A pad that would cross an edge of the L by at most half
its size is moved onto the die, and one that would cross it by more is left
out. Sign-off feeds each rail only at its pads, at points every 4 um along the
rail's own M9 straps under each pad.

==== ========================== ==== =========== ================================
Rail Pad centres (um)           Pads Feed points Farthest edge point from a pad
==== ========================== ==== =========== ================================
VDD  x = 10 + 40i, y = 10 + 40j 48   264         29.9 um
VSS  x = 30 + 40i, y = 30 + 40j 42   240         34.2 um
==== ========================== ==== =========== ================================

The counts come from the floorplan stage ('Bumps:' lines of its log) and do
not change in later stages. The three VDD pads of the east column (y = 10, 50
and 90 um) are moved from x = 370 um to 365.68 um, and no pad lies in the
notch. The pad list is written by the floorplan stage to
build/jec_top/floorplan/bumps.csv (net, x, y and size in um). In the abstract
each pad is one port of its rail, made of the rail's M9 and M8 straps under
the pad. The rest of the mesh is an obstruction, strap by strap.

Of the 2% static drop allowed for the block, 1.5% is the top's share and 0.5%
the tiles'. The tile reads 0.42%, fed only where the top's M6 straps cross its
M5 pins (run r29). The top reads 1.35% on VDD and 1.19% on VSS (run r29),
worst at clock buffers in the west band. The top's figures count each SRAM
at 5 mW, which is an estimate. The tile holds no SRAM.

Power
-----

Standard-cell power at TT (0.70 V, 25 C), computed on the routed, extracted
top with each tile's own parasitics, from the gate-level activity of the
bench's workload, quarter-load and idle runs, with every clock propagated
through the top's tree and the tiles' (make check-power, run r29):

=========== =============== ============ ==================== ==============================
Load        Standard cells  Ratio        SRAMs (estimate)     Ratio with SRAMs (estimate)
=========== =============== ============ ==================== ==============================
full        91.87 mW        100%         6.93 mW
quarter     31.67 mW        34.47%       6.93 mW              39.07%
idle        1.72 mW         1.87%        5.98 mW              7.79%
=========== =============== ============ ==================== ==============================

The targets are at most 45% at quarter load and at most 16% at idle. The
SRAMs' figures rest on a model with a typical view only, so they and every
ratio that includes them are estimates. Of the full-load figure, 13.54 mW
is the clock network's.

Clocks
------

====== ============================ ==============================================
Port   Period                       Drives
====== ============================ ==============================================
clk    0.941 ns at SS (1.0625 GHz)  the tiles, the SRAMs and every core unit
hclk   2.5 ns (400 MHz)             the AHB-Lite slave, its staging buffers and
                                    their synchronizers
====== ============================ ==============================================

The two clocks are asynchronous, and every crossing is inside the block,
through two-flop synchronizers or the commit handshake. The block keeps every
promise of the Ruapehu-JEC interface note while the clk period is less than
half the hclk period, and the rated 0.941 and 2.5 ns give 0.376. The
Ruapehu-JEC plan, section Clock range, derives the bound. Both clocks must
run while their resets are low, because the resets are synchronous.

The insertion delays below are mean clock arrivals on the routed,
extracted top of run r29, derates included. The port registers' means come
from the sign-off command at each corner. The tiles' internal registers,
reached through each tile's own tree, come from flat timing at SS and FF
(make top-flat), which gives one mean for each tile.

====== ================================ ======== ======== ========
Clock  Registers                        SS (ps)  TT (ps)  FF (ps)
====== ================================ ======== ======== ========
clk    port registers (so)              303.6    232.8    193.7
clk    half hubs (flat)                 300.6             190.2
clk    other top registers (flat)       297.3             187.9
clk    tiles' registers, tile means     270.1 to          170.3 to
       (flat)                           311.1             201.4
hclk   port registers (so)              174.2    129.9    105.6
====== ================================ ======== ======== ========

The port budgets count from the mean clock arrival at the port registers
(the input stage's and the output stage's). Sign-off holds each of them
within 47 ps of that mean, and the farthest lies 39.4 ps from it at SS
(run r29).

Resets
------

======== ====== ===== =================================================
Port     Active Clock Shortest assertion
======== ====== ===== =================================================
rst_n    low    clk   4 clk cycles
hresetn  low    hclk  1 hclk cycle
======== ====== ===== =================================================

Both resets are sampled as ordinary synchronous inputs on their own clocks and
are timed as such (see Port timing). While a reset is low, its domain's ports
accept nothing, and a candidate or transfer in the first cycle after the
release is accepted.

At power-up the sequence is:

1. Start clk and hclk.
2. Hold rst_n and hresetn low together for at least 8 hclk cycles (20 ns,
   which within the clock range also covers the 4 clk cycles of rst_n).
   CTRL.ACTIVE clears to 0 and the core takes ensemble 0.
3. Release each reset on an edge of its own clock, in either order.
4. Load an ensemble and switch to it (see Ensemble load and switch) before
   relying on any result. The load may start with the first transfer after
   both resets are released. The SRAMs are not cleared by a reset, and after
   power-up only ensemble 1 can be written, so the first switch is always to
   ensemble 1.

Each reset may also be asserted alone. The Ruapehu-JEC interface note,
section Reset of one domain alone, gives the full rules, and in short:

* A core reset (rst_n low) clears every candidate in flight and the result
  path, so no result leaves for a candidate accepted before it. The core
  keeps its ensemble, the SRAM contents are kept, and the AHB-Lite slave
  goes on serving. STATUS.CORE_RESET reads 1, commits stay pending until the
  core is out of reset and idle, and a write that had begun is completed.
* A fabric reset (hresetn low) clears ERROR, the staging buffers and any
  commit not yet handed to the core, and after a fabric reset alone a commit
  or switch already handed completes. CTRL.ACTIVE loads the ensemble of the
  last switch sent to the core, so the core is never switched to an
  ensemble that may not be loaded, and the host reads CTRL after the reset
  to learn which one it is. The core goes on calibrating.
* A fabric reset while CORE_RESET reads 1 is a reset of both domains and
  returns the core to ensemble 0. If the two resets overlapped by less than
  8 hclk cycles, the host waits for STATUS.SWAP_PENDING to read 0 before it
  loads the tree window.

Port timing
-----------

The budgets below are the delays outside the block that its constraints
assume. They count from the mean clock arrival at the block's registers,
which the written constraints fix to one register's clock pin of this
layout (a reference pin).

============================================ ===== ================ ================
Ports                                        Clock Input delay (ps) Output delay (ps)
============================================ ===== ================ ================
cand_*, rst_n                                clk   0 to 376
res_valid, res_data                          clk                    0 to 329
ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, hclk  0 to 1,375
ahb_hsize, ahb_hwdata, ahb_hready, hresetn
ahb_hreadyout, ahb_hresp, ahb_hrdata         hclk                   0 to 1,375
scan_in[0] to [22], scan_out[0] to [22]      clk   0 to 100         0 to 100
scan_in[23], scan_out[23]                    hclk  0 to 100         0 to 100
============================================ ===== ================ ================

Toward the sorter the block assumes 329 ps of output delay on res_valid and
res_data. The sorter's input wire and setup must fit in those 329 ps at SS,
and the block keeps 941 - 329 - 28 = 584 ps from its output register to the
pin. The minimum of 0 ps means that the block guarantees nothing beyond its
own clock-to-output for the sorter's hold. On the candidates the block keeps
941 - 376 - 28 = 537 ps from the pin to its input register.

Every input is driven by a BUFx4_ASAP7_75t_R and every output sees 5 fF. The
setup uncertainty is 28 ps and the hold uncertainty 8 ps, at every corner.
Cell and net delays carry 5% derates, and the SRAM's arcs 10%, because its
model is typical only. The scan budgets above are those of functional mode,
and shift mode is given under Scan.

The worst slack of each group of ports at each corner, from the views' port
reports (ports_slow.rpt, ports_typical.rpt and ports_fast.rpt of make
top-views, run r29), in functional mode with the port drivers and loads
above:

============== ====== ========== ========== ====================================
Ports          Corner Setup (ps) Hold (ps)  Worst setup path
============== ====== ========== ========== ====================================
cand_*, rst_n  SS     +150.4     +52.1      cand_valid to the input stage's
               TT     +252.4     +37.5      clock gate enable
               FF     +303.3     +24.2
res_*          SS     +291.3     +122.0     res_data[7] from its output
               TT     +394.6     +71.7      register
               FF     +454.0     +40.4
AHB-Lite in    SS     +576.7     +16.3      ahb_hready to the slave's write
               TT     +742.2     +8.9       register
               FF     +833.4     +4.2
AHB-Lite out   SS     +725.2     +151.2     ahb_hrdata[27] from the read
               TT     +848.7     +97.6      select register
               FF     +917.5     +67.5
============== ====== ========== ========== ====================================

The views' extraction carries more capacitance than the sign-off command's,
so these slacks differ a little from sign-off's, which passes every port path
at every corner. The timing models (jec_top_slow.lib, jec_top_typical.lib and
jec_top_fast.lib) carry these port arcs for the chip's own timing.

Ensemble load and switch
------------------------

The SRAMs hold two ensembles of 24 trees, and the core calibrates with the
one in use (STATUS.IN_USE). Only the standby ensemble, the complement of
CTRL.ACTIVE, can be written. The register map and the tree layout are given
in the Ruapehu-JEC interface note, sections Registers and Ensemble load.

=================== ======== ====== ==================================================
Offset              Name     Access Use in the load
=================== ======== ====== ==================================================
0x000               ID       RO     0x4A45_01_04 at tree depth 4
0x004               CTRL     RW     bit 0 ACTIVE, the ensemble the core is to use
0x008               STATUS   RO     IN_USE, SWAP_PENDING, COMMIT_PENDING, BUSY,
                                    CORE_RESET (bits 0 to 4)
0x00C               ERROR    W1C    EXTRA_CANDIDATE, EARLY_MARK, NO_MARK,
                                    REFUSED_WRITE (bits 0 to 3)
0x1000 + 128t + 4l  TREE     WO     lane l of tree t of the standby ensemble
=================== ======== ====== ==================================================

At depth 4 a tree is 496 bits in 16 lanes of 32 bits, and lanes 0 to 7 and 8
to 15 form one 256-bit word for each of the two SRAMs. The load goes as
follows:

1. For each tree t from 0 to 23 and each word, write its eight lanes, the
   lane with l mod 8 = 7 last. That write commits the word to word l / 8 of
   tree t of the standby ensemble. Two staging buffers alternate, so a host
   writing back to back is not refused while the core is idle (the interface
   note gives the one exception).
2. Wait until STATUS.COMMIT_PENDING reads 0. The core writes a committed
   word, and takes a new ACTIVE, only in an idle cycle. Sixteen candidates in
   every crossing leave none, so a load or a switch then waits for a gap in
   the candidates.
3. Write the standby ensemble's index to CTRL.ACTIVE.
4. Wait until STATUS.SWAP_PENDING reads 0. Every candidate accepted after
   that uses the new ensemble, and each candidate uses one ensemble for all
   its trees.

The core is idle when no accepted candidate still needs a tree read. BUSY
falls at most 31 cycles after the last accepted candidate.

A refused write gets the two-cycle ERROR response (HRESP high with HREADYOUT
low, then both high), changes nothing and sets ERROR.REFUSED_WRITE. Reads
never set an ERROR bit.

============================================== =====================================
Case                                           Response
============================================== =====================================
transfer size other than a word                ERROR
address outside the map, trees 24 to 31, lanes ERROR
past 15
lane 7 before lanes 0 to 6 of its word were    ERROR, dropped, no commit
all accepted
tree write with both staging buffers pending   ERROR, dropped
CTRL write that changes ACTIVE while           one wait state, then ERROR, ACTIVE
COMMIT_PENDING is set                          unchanged
write to ID or STATUS                          ignored, OKAY
read of the tree window                        0, OKAY
W1C of an ERROR bit in the cycle of a new      the bit stays set
event
============================================== =====================================

The core's own events are flagged in ERROR within eight hclk cycles. A mark
under 24 cycles after the last accepted mark sets EARLY_MARK and drops that
crossing's candidates, a candidate in slot 16 or later sets
EXTRA_CANDIDATE, and a candidate before any mark sets NO_MARK.

Scan
----

The block has 24 scan chains, each on one clock and each with its own ports
on the south edge. The lengths of the top's chains come from the global
placement stage ('Scan:' lines of its log), and the tile's chain from the
tile's own global placement stage.

======== ===== =========================== ============================================
Chains   Clock Flops in each               Through
======== ===== =========================== ============================================
0 to 15  clk   1,338                       tile 0 to tile 15, one chain each
16 to 22 clk   1,159, chain 22 has 1,160   the top's core flops, in strips from west to
                                           east
23       hclk  596                         the top's fabric flops
======== ===== =========================== ============================================

That is 30,118 scan flops in all. The scan enable reaches every flop, every
clock gate's test enable and every tile through a tree of 1,171 buffers in five
levels to 8,771 loads (global placement stage). In functional mode scan_en
must be held low, and the functional constraints assume it so.

In shift mode both clocks run at 10 ns with scan_en high. The tester is given
2.5 ns on each side of every chain (input and output delay 0 to 2,500 ps),
the functional port budgets are kept, and the crossings between the clocks
keep their functional bound of 941 ps. No chain crosses between the clocks.

Views
-----

``make top-views`` builds every view from the repaired database of the top
(build/jec_top/repair/repaired.odb) into build/jec_top/views, with the logs of
its steps beside them. It needs the top's GDS stage (``make top-gds``).

======================== ============= ==========================================
File                     Corner, mode  Contents
======================== ============= ==========================================
jec_top.gds              all           layout with the tiles' layouts merged,
                                       in which the two SRAMs are empty cells
                                       because the kit's fakeram7_64x256 has
                                       no layout
jec_top.lef              all           abstract of the L, described below
jec_top_pins.csv         all           every signal pin with its edge, layer and
                                       centre
jec_top.v                all           netlist without supply pins, fillers and
                                       taps, for timing and simulation
jec_top_pwr.v            all           netlist of every cell with supply pins
jec_top_slow.spef        SS            extracted wires of the top's own nets
jec_top_typical.spef     TT            the same extraction
jec_top_fast.spef        FF            the same extraction
jec_top_slow.lib         SS            timing model, library jec_top_slow
jec_top_typical.lib      TT            timing model, library jec_top_typical
jec_top_fast.lib         FF            timing model, library jec_top_fast
jec_top_func.sdc         functional    the functional constraints, written
                                       back with their port budgets fixed to
                                       a register of this layout
jec_top_shift.sdc        shift         the same for shift mode
jec_tile.lef             all           the tile's abstract, M1 to M5 blocked
jec_tile.v               all           the tile's netlist without supply pins
jec_tile_pwr.v           all           the tile's netlist with supply pins
jec_tile_slow.spef       SS            the tile's extracted wires, one copy
jec_tile_typical.spef    TT            for each of the sixteen instances
jec_tile_fast.spef       FF
jec_tile_slow.lib        SS            the tile's timing models, one session
jec_tile_typical.lib     TT            a corner, as the top's
jec_tile_fast.lib        FF
ports_slow.rpt           SS            worst slack of each group of ports,
ports_typical.rpt        TT            described under Port timing
ports_fast.rpt           FF
======================== ============= ==========================================

The abstract's SIZE is the L's bounding box, because the kit's technology LEF
defines no overlap layer. The notch is the part of the box that no shape
covers. M1 to M7 are blocked over the whole L, less the pin access strips
under Pins. The view step reads the written file back and fails unless the
outline, the blockages, the pins and a port of each rail at every pad are as
described here.

The kit's extraction rules hold a single model, so one extraction serves all
three corners, and each corner's SPEF is a copy of it. The wires are thus at
nominal resistance and capacitance at every corner, and only the cells
change. The views' SPEF comes from the layout tool's extractor. The sign-off
command extracts the same layout with its own. On run r29 a net of the views
carried 14% more capacitance than in the sign-off command's extraction on
average (10% at the median, 6% over all nets), so timing from the views is
somewhat pessimistic for setup. Each timing model is written in a
session that loads its own corner alone, from the functional constraints
without their port drivers, because the model would otherwise count the
clock port's driver into every arc. The models carry no path exceptions with
-through or -to, so they may be tighter than the block. The written
constraint files need none of the flow's own procedures and read with the
netlist alone.

The netlists are hierarchical. They instantiate fakeram7_64x256, whose LEF
and Liberty come with the ASAP7 platform, and jec_tile, whose views lie in
the same folder, copied from build/jec_tile/abstract and the tile's repaired
extraction (build/jec_tile/repair/repaired.spef).

While extraction refuses the layout, ``make top-views`` stops at the SPEF
with that message, after the GDS, the abstract, the pin list and the
netlists. ``make -k top-views`` writes both constraint files as well. The
timing models need the SPEF and are not made.

What is not checked
-------------------

* The views' own checks were seen to fail, on run r18's database, on a
  database without wires, a layout with a short added, a SPEF from placement
  estimates, and abstracts with a layer left open, a shape in the notch, a
  pin under a blockage or a pad without a port. On run r29 they pass.
* Flat timing passes on run r29's routed top at SS and FF in both modes, with
  +19.6 ps of setup (inside tile 13) and +7.9 ps of hold at FF. It times
  the netlists with each copy's parasitics, not the timing models.
* Every SRAM figure rests on a model that has a typical view only. Its
  timing at SS and FF is the typical figure with 10% derates, and its power
  (5 mW for each SRAM in the static drop) is an estimate. Power figures that
  include the SRAMs are estimates for that reason.
* The SRAMs have no layout, so the chip's layout checks cannot see inside
  them.
* The scan shift of all 24 chains (30,118 flops) passed on the release
  build's routed netlists.
* DRC ran the flow's KLayout deck, since the kit has no sign-off deck, on a
  sample of the top's windows of 10 um: 183 of 912 in the release run and
  a second draw of 183 on the same layout (seed 1), both clean. How many
  windows the two draws share was not counted. Markers
  in the 15 rules that stock blocks also break are not judged.
* LVS extracts no devices. It traces the GDS's metal and vias to the cells'
  pins, and at the top it traces each tile only to its pins. The tile's own
  run traces its inside.
* The kit has no antenna rules, so no antenna check was made at either
  level. The chip's own antenna check should cover the nets that cross the
  block's edge.
* Equivalence was checked with scan_en held at 0, without the scan outputs.
  The scan shift check covers the chains.
* The power figures leave out glitches, since the activity comes from a
  simulation without cell delays.
