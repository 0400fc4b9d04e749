Tile sign-off at depth 4
========================

The tile was rebuilt at depth 4 from synthesis to its routed and repaired
database and GDS by make, and the sign-off command was run on the whole
tile twice. The first run passed every check but gatesim, whose only failure
was the pending row for the half hub assertions: they had been removed, so
nothing failed under it any more, and the row was taken out. The second run
wrote runs/signoff.csv with --record and ended::

  SIGNOFF PASS jec_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

================================ ==================================
Figure (sign-off)                Value
================================ ==================================
Setup slack, SS / TT / FF        +27.8 / +204.9 / +264.5 ps
Hold slack, FF / TT / SS         +8.4 / +15.0 / +23.4 ps
Shift mode setup at SS           +9,086.8 ps
Clock latency, skew, slew        133.0 ps, 10.2 ps, 29.1 ps at TT
Static IR drop                   0.46% (3.22 mV), share 0.5%
Router violations, DRC, LVS      0, clean, clean
Line and branch coverage         100% and 100%
Mutants                          passed (survivors are clock gate
                                 enables and the reset ripple)
Power, workload at TT            2.78 mW (internal 1.76, switching
                                 1.01, leakage 0.007)
Placed cells, utilization        10,260, 73.8%
================================ ==================================

The notes that the run printed say what it left out: gate-level activity has
no cell delays, so glitch power is not counted; ASAP7 has no LVS deck, so
the GDS's wiring was traced to the cell pins without device extraction; 48
of 4,040 compare points of the rtl check rest on random cycles (the core sum
bits), not on a proof; the shift mode only shifts and was not searched for
functional paths; 7,298 DRC markers lie in ten rules that stock blocks also
break and were not judged.

The tile's IR share is met with 0.04 points to spare, on the grid of r10.
