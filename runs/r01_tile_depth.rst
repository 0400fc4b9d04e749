Tile depth from trial synthesis
===============================

The tile was synthesized at SS (0.63 V, 100 C) for TREE_DEPTH 3, 4 and 5, with
LVT cells, the clock gate cell from the RVT library, registers kept and the
tile's functional SDC at 0.941 ns. Synthesis ran once in balanced mode and once
aimed at speed.

===== ============ ============ ========================= ==========================
Depth Cells        Flops        Worst slack, balanced     Cells and slack, speed
===== ============ ============ ========================= ==========================
3     6,940        1,074        -67 ps (median network)   9,033, +95 ps
4     8,168        1,338        -65 ps (median network)   10,322, +87 ps
5     12,525       1,866        -63 ps (median network)   13,987, +50 ps
===== ============ ============ ========================= ==========================

The slack is synthesis's own estimate without placement. Every flop sits behind
a clock gate at depth 4 (1,312 behind stage gates, 26 behind the root gate
only).

No depth comes near the planned 20,000 cells. Depth 5 is the nearest, 37%
short in balanced mode, so TREE_DEPTH is set to 5, with four SRAMs and a
1008-bit stream. Nothing was added to move the count.

Not checked in this run: scan flops, placement, clock tree and equivalence.

The top's global route later showed that depth 5 does not fit the channels,
and the depth was set to 4 (r06).
