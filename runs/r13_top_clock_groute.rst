Top clock tree and global route
===============================

The top's flow gained a clock tree stage and a global route stage that
repairs setup and hold on the global routes. Four runs led to the settings
that stand, each judged at global route. Slack is at SS for setup and at FF
for hold, from the stage's own report.

===== ============================================ ======== ======== ============ ======== ===========
Run   Change                                       Placed   Tree     Route before Route    Overflow
                                                                     repair       after    edges after
===== ============================================ ======== ======== ============ ======== ===========
A     split registers (r12), stock tree            +104.3   +26.6    -65.9        -65.9    1
B     tree skew limit of 40 ps                     +104.3   +74.3    -61.8        -498.0   1
C     leaf clusters of 30 um at most, plain        +104.3   +57.0    -32.4        -73.2    1,461
      buffers for hold at global route
D     stream registers fenced in the west band     +164.6   +93.7    -12.9        -62.2    2
E     strips end level with their corners, hold    +81.8    +69.0    -196.4       -7.7     10
      repaired ahead of setup at global route
===== ============================================ ======== ======== ============ ======== ===========

Run A. The stock tree put the half hubs' gated stream registers 260 ps after
the rest (latency 177 to 439 ps). The port budgets count from the mean
arrival, so the input stage's clock gate, early in the tree, missed by 66 ps.

Run B. A skew limit of 40 ps brought the registers within 134 ps of each
other, derates included, and the tree stage to +74 ps. At global route,
though, tiles 0, 1 and 4 saw 450 ps slews at their clock pins: one leaf
served three tiles, and the last hop to each tile's M3 clock stub ran in the
crowded pin fields. Hold repair then put a weak delay cell (HB3xp67) on a
56 fF net into tile 4, and setup fell to -498 ps.

Run C. Leaf clusters of at most 30 um gave each tile its own leaf (clock pin
slews 28 to 114 ps at global route), and hold at global route is mended with
plain buffers. The global route now overflowed by 1,850 edges before repair,
all where the middle channel meets column 1. Tracing the nets there found
both stream register copies placed in the middle channel, drawn east toward
their loads.

Run D. Fences in the west band hold each stream register copy between the
SRAMs' pins and column 0, and in the corner beyond the SRAM stack next to its
own row channel. Placed slack rose to +164.6 ps and the first global route
left 2 edges over capacity, at the foot of the column channels where the
half hubs' outer stubs meet the nets climbing from the south edge's pins.

After repair at global route, run D has one endpoint below -6 ps: the lower
trunk from its isolation enable to group 3's half hub (-55.7 ps), where the
hold repair put five buffers on the enable's fan-out and the trunk past the
gate is driven by BUFx4 cells into 44 fF. The repair took 13 minutes, 9 of
them in slew repair of the tiles' inputs.

Run E. In run D the lower strip ran to the die's south edge, and the lower
stream register spread along it and drew group 0's half hub down its west
stub. Each strip now ends level with the corner beside its row channel, and
the repair at global route mends hold ahead of setup, because hold buffers on
the isolation enables had cost the far trunk 50 ps in run D. The repaired
global route reached -7.7 ps of setup and +4.4 ps of hold, with 10 edges over
capacity where the two strips meet at the SRAMs' pins (x 43.3 um, y 118 to
121 um).

Runs A to D were run from the working tree between commits, and their rows
in the run table say "trial". Run D's floorplan is that of 04dcc44, with the
repair order of de95f3f. Run E is the layout that the flow built from the
committed files of c5a4e81. Its detailed route is in r14. Run D's global route was also
routed in detail as a trial, outside the flow, and left 5,524 violations,
against 14,323 for run E: the shorter strips gave better timing at global
route and worse congestion at the SRAMs' pins, which global routing
underrated.

