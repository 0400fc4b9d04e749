First routed top and its whole sign-off
=======================================

Run E (r13) was routed in detail at commit c5a4e81, streamed to GDS with the
tile's layout, and given the whole sign-off. The router gave up after four
rounds with 14,323 violations ("the count falls too slowly"), and a second
call in the repair stage left 11,225, mostly shorts on M6 and M7 over the
tiles and cut spacing on V6. Extraction in the flow refuses a layout with
shorts (RCX-0577), so the flow's own timing of this layout fell back on
estimates and no hold repair on extracted wires was done.

The sign-off command extracted it nonetheless. Its verdict:

    SIGNOFF FAIL jec_top (not signed off): 15 passed; failed: gatesim, equiv,
    rtl, structure, crossings, placement, routing, power, ir, drc, lvs, slack,
    clocks, electrical, levels, record

============ ================================================ =====================================
Check        Finding                                          What was done
============ ================================================ =====================================
equiv, rtl,  both SRAMs' clock pins on a leaf behind a clock  the leaf is traced back to the clk
gatesim,     gate: the SRAMs were clocked only while that     port through buffers alone
power, ir    gate was open, so every gate-level run failed    (de95f3f)
crossings    1,564 crossings with no entry                    entries for the synchronizers, the
                                                              core's reset flag and the commit
                                                              payload (097f96c)
structure    20 constant ahb_hrdata bits, HTRANS[0] unread    listed with reasons (097f96c)
electrical   slews up to 1.34 ns on the scan enable tree,     repaired at global route with the
             whose root net spans 926 um                      case taken off (316fe35)
placement    15 hold buffers outside their driver's fence     taken out of the fence (316fe35)
clocks       clock slew 96 ps at TT at 754 registers, bar 60  leaves of 24 pins aimed at 30 ps
                                                              (ba6c034)
slack        hold -2.0 ps at FF on 2 scan-in pins; setup      none yet (the layout has shorts)
             +62.4 ps at SS
routing,     router violations, 1,271 shorts between nets,    open, see below
drc, lvs     M4 and M5 spacing (368 and 344)
levels       the tile's GDS had been streamed again after     the tile's whole run repeated
             its sign-off
record       no row for the top in runs/signoff.csv           recorded once the top passes
============ ================================================ =====================================

The goals passed: 16 results a crossing at 26.48 cycles, latency 35 cycles
with no spread, 0.604 candidates a cycle.

The project's own checks ran on this layout too (make checks): four-state
outputs after reset and the scan shift through all 24 chains (30,104 flops)
passed; the power ratios were 4.17% idle and 34.25% at quarter load (42.6%
with the SRAMs at their typical-only figures, an estimate), with the top's
wires estimated from placement since its layout could not be extracted; the
targets check passed (SLVT 1.73% of all cells, 99.45% of flops behind clock
gates, channels at most 11.88 um, tile utilization 57.99%). Flat timing was
not run, because it needs the top's extracted parasitics.

The route's violations sit where the buses meet the tiles' pin edges: at the
SRAMs' pins where the two stream register strips meet (x 40 to 60 um, y 100
to 140 um), at the west end of the lower channel over tile 0, and along the
foot of the column channels next to the south edge. The router's own advice
was fewer wires over the tiles or wider channels, and the channels are at the
specification's 12 um. Run D's floorplan, whose global route was routed in
detail as a trial, left 5,524 violations and is the flow's floorplan again
from de95f3f.

The excerpt of the run's report is in runs/r14_jec_top_signoff.txt.
