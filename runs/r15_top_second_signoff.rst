Second routed top and its whole sign-off
========================================

The layout of commit ba6c034 takes the fixes that r14 led to: the SRAMs on an
ungated leaf of the clk tree, the scan enable repaired at global route with
its case taken off, repair buffers out of fences they fell outside, clock
leaves of at most 24 pins aimed at 30 ps, and run D's stream strips and
repair order (r13). The flow built it with `make top-gds`.

================================== ==============================
Stage                              Figure
================================== ==============================
placement                          setup +164.6 ps, hold +22.0 ps
clock tree                         setup +98.9 ps, hold +7.0 ps;
                                   835 tree buffers, 1,535 hold
global route before repair         setup -90.7 ps, hold -114.1 ps
global route after repair          setup -162.2 ps, hold +1.6 ps,
                                   no overflow
detailed route                     11,751 violations, 165 wiring
                                   faults
second detailed route (repair      9,637 violations, 42 wiring
stage)                             faults; no extraction
================================== ==============================

The global route is the first without overflow, which review finding BU-1
asked for, but the repair at global route left the lower trunk 162 ps short
(from the isolation enable to group 3's half hub), and detailed routing still
leaves thousands of violations. The router's diagnosis was the same in both
calls: "fewer wires over blocks (most over u_tile_0): move or turn them so
that buses go round, widen the channels, or thin out the supply".

The whole sign-off of this layout (excerpt in runs/r15_jec_top_signoff.txt):

    SIGNOFF FAIL jec_top (not signed off): 22 passed; failed: placement,
    routing, ir, drc, lvs, slack, clocks, electrical, record

============ =====================================================
Check        Finding
============ =====================================================
routing      39 of 43 rule items fail: the router's violations
drc          8 of 11 rules fail, most at the west end of group 3's
             lower channel (x 275 to 286 um, y 54 to 60 um): M4 to
             M7 spacing (256, 154, 270, 213) and V6 spacing (388)
lvs          1,184 shorts between nets
slack        setup -111.9 ps at SS in functional mode, 16
             endpoints, all on the lower trunk from the isolation
             enable to group 3's half hub; hold +3.1 ps
clocks       clock slew 117 ps at TT at 75 of 8,696 registers
             (bar 60 ps), against 754 in r14
ir           static drop 2.06% on VDD and 3.09% on VSS, against
             the top's 1.5%, worst at the notch's inner corner and
             at the south edge by column 3, where no bump lies
             wholly on the die
electrical   slew up to 1.44 ns on the scan enable's root net
placement    21 hold buffers straddle the boundary between two
             half hubs' fences in one column channel
record       no row for the top in runs/signoff.csv until it passes
============ =====================================================

Every check that r14 failed for a reason other than the route passed here:
equivalence, gate-level simulation on the final netlist, crossings, structure
and power. The SRAMs' leaf, the crossing entries and the allowed constant
bits did what they were meant to. Two fixes did not: the scan enable's root
net still reads 1.44 ns of slew, because the repair at global route priced it
on the upper layers and did not buffer it, and 21 hold buffers straddle the
boundary between the fences of two half hubs in the same column channel,
which the flow's own placement check does not flag.

The sign-off put the whole top's power at 117.9 mW in the workload run, the
tiles counted at 2.775 mW each from their own run and the SRAMs at the
typical-only figures of their model, so that figure is an estimate.

The project's own checks on this layout (make checks) all pass: four-state
outputs after reset, the scan shift through all 24 chains (30,104 flops),
the targets, and the power ratios, 1.75% idle and 33.94% at quarter load
(7.54% and 38.32% with the SRAMs at their typical-only figures, an estimate),
with the top's wires estimated from placement. Flat timing (make top-flat)
fails, because it needs the top's extracted parasitics and extraction
refuses a layout with shorts. On the clock tree stage of the same flow it
read +19.8 ps of setup at SS and -4.9 ps of hold at FF, on top paths, before
the hold repair at global route.
