Tile routing and sign-off
=========================

The tile was taken from its global route to a routed database and a GDS, and
the sign-off command was run on the whole tile. The route stage fills every
gap in the rows with plain fillers, routes on M2 to M5 with pin access on M1,
and fails on any router marker, wiring fault or antenna violation. The kit has
no antenna rules, so that last check finds nothing to repair. A second stage
repairs hold on extracted wires and fills the rows again. The GDS is the
routed DEF merged with the kit's cell layouts in KLayout, on the platform's
layer map. The abstract and the three timing views now come from the
repaired database and its SPEF.

First sign-off
--------------

The first whole run read the routed tile with M5 straps at a 10.8 um pitch.
Every layout, timing, logic and deck check passed but two::

  FAIL  ir           0 of 2 items passed, 1374 s
          fail drop/VDD: 0.67657 % (at most 0.5), 4.74 mV at input1228 (23.193, 53.73)
          fail drop/VSS: 0.68571 % (at most 0.5), 4.8 mV at clkbuf_leaf_2__01874_ (22.626, 49.14)
  FAIL  gatesim      0 of 8 items passed, 1530 s
          fail synth/test=workload: fails from seed1, seed3, ones: %Error: jec_half_hub.sv:117:
          Assertion failed in jec_top_tb.dut.u_hub_lower_0.single_result
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL jec_tile (not signed off): 24 passed; failed: gatesim, ir, record

The drop grows towards the north edge, where the port and hold buffers
crowd the rows, and peaks midway between two straps. Most of it lies along
the 18 nm M1 and M2 rails, so we halved the strap pitch to 5.4 um. M5 use
at global route rose from 40.1% to 41.9%, and the top now has twice as many
supply pin shapes to join from M6.

The new floor plan lost about 5 ps of setup, and the routed hold slack at FF
fell to +3.2 ps, against +2.1 ps that sign-off had read where the flow read
+4.8 ps. A hold repair on the routed tile with a 5 ps margin added 253
buffers and cost 0.1 ps of setup.

================================ ============ ============ ============ ============
Figure                           Global route Routed       Routed       Repaired
                                 10.8 um      10.8 um      5.4 um       5.4 um
================================ ============ ============ ============ ============
Setup slack, SS (flow)           +5.7 ps      +18.0 ps     +13.3 ps     +13.2 ps
Hold slack, FF alone (flow)      +4.8 ps      +4.8 ps      +3.2 ps      +7.2 ps
Setup slack, SS (sign-off)       n/a          +25.2 ps     n/a          +27.4 ps
Hold slack, FF (sign-off)        n/a          +2.1 ps      n/a          +6.1 ps
Static drop, VDD (sign-off)      n/a          4.74 mV      2.20 mV      2.20 mV
Router markers                   n/a          0            0            0
Cell area, utilization with taps 2,078 um2,   2,078 um2,   2,075 um2,   2,090 um2,
                                 74.7%        74.7%        74.6%        75.1%
================================ ============ ============ ============ ============

Total negative slack is 0 in every column. At TT the setup slack is +176 ps
and the hold slack +15.5 ps. The clock reaches the port registers within
4.9 ps of its mean at SS.

Second sign-off
---------------

After the change we ran the checks that the layout bears on (layout, decks,
timing, equiv, rtl and structure) on the repaired tile::

  PASS  ir           2 of 2 items passed, 834 s
          note: static, with ideal supplies: VDD over its 10 pin shapes on M5
  PASS  drc          3 of 3 items passed, 1086 s
          note: 10948 markers lie in 10 rules that stock blocks break too, and are not judged
  figures: cell_area_um2=2089.6 wire_length_um=93322 power_mw=5.7264
           setup_slack_ns=0.027406 hold_slack_ns=0.00608
  SIGNOFF PARTIAL jec_tile (not signed off): 18 passed

Two items stay open in the pending list:

* gatesim fails at 0 ns in the half hub's single_result assertion, from the
  random starts seed1, seed3 and all ones, on the synthesized netlist as on
  the routed one. The assertion is checked before the reset has reached the
  hub, so the fix belongs in the top's RTL and not in the tile's layout.
* record has no row for the tile in runs/signoff.csv. It is written once a
  whole run leaves nothing else open.

Not checked here: the function and logic checks (bench, coverage, mutants,
gatesim, crossings) were not run again on the repaired tile, whose netlist
differs from the first only by hold buffers. The antenna check has no rules
to apply on this kit. The top has not yet been floorplanned against the new
supply pins, and flat timing of the tile inside the top was not run.
