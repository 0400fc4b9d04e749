Release 1.1: the tile's overflow ECO on release 1.0's routed tile
=================================================================

From release 1.1 an overflow flag in any of the 25 regions forces the energy
to 16383 and clears tau. Run r30 made the change as an ECO, in the
development build folder, which holds release 1.0's layouts rebuilt with
release 1.0's scripts: its placed, routed and repaired DEFs of both levels
have the checksums of run r29's build of 8336b81 (eco/release_1_0.sha256). A
clean build of the tree at 72b8b87 gave the same DEFs again. The commits are
3ec4933 to f2056c0.

The patched RTL was synthesized with release 1.0's script (8,014 cells).
Synthesis restructures much of the tile for any change, so a structural
comparison of the two netlists found 474 register and clock gate inputs
whose cones differ. The ECO therefore takes only the cones of the two
registers whose next state the patch changes, u_accumulate.context_force and
u_accumulate.context_tau: 23 cells from the 25 overflow flops and the 9 veto
flops. The ECO stage disconnected the two registers' D pins, added the 23
cells, removed the six cells of the old cones (two AND5, two AND4, an AND3
and an inverter), placed the new cells at the mean of their pins and
legalized them with every start cell locked, and routed the 57 nets whose
pins changed. The placer moved one cell 5.5 um, for want of a nearer free
site, and the others less. The router needed a second pass for four markers
(three M2 spacing, one V4 cut spacing) and finished clean in under a second.
The repair on extracted wires found nothing to add.

::

  Eco: 23 cells added, 6 removed: _15216_ _15219_ _15215_ _15217_ _15218_ _15214_
  Eco: 57 nets routed again
  Eco: routed, setup slack 13.3 ps, hold slack 6.2 ps
  Repair: 0 cells added
  Route: 0 router violations, 0 wiring faults, 0 antenna violations

The worst setup path now starts at candidate_overflow[8], whose QN net
gained the new cone's loads, and ends at u_features.neighbour_max[0]. The
tile's abstract came out equal to release 1.0's, byte for byte. The ECO
tile's netlist is proved equal to the patched RTL, and the same proof
against release 1.0's RTL fails at res_data[0] (make eco-tile-equiv).

============================== ================== ==================
Figure                         Release 1.0 (r29)  Release 1.1 (r30)
============================== ================== ==================
Tile cells (placed report)     10,269             10,286
Tile setup at SS, flow         +19.6 ps           +13.3 ps
Tile hold, flow                +6.3 ps            +6.2 ps
Tile setup at SS (so)          +32.3 ps           +25.7 ps
Tile hold at FF (so)           +7.1 ps            +7.05 ps
Tile power at TT (so)          2.7749 mW          2.7753 mW
Flat setup at SS               +19.6 ps           +13.3 ps
Flat hold at FF                +7.9 ps            +7.9 ps
Top setup at SS (so)           +62.8 ps           +62.8 ps
Top hold at FF (so)            +6.2 ps            +6.2 ps
Full-load power at TT          91.87 mW           91.88 mW
Quarter load, idle             34.47%, 1.87%      34.47%, 1.87%
============================== ================== ==================

Both 1.1 configurations then passed a whole sign-off run with ``--record``
(not ``--release``), the tile first, and their rows went into
runs/signoff.csv. The excerpts are r30_jec_tile_1_1_signoff.txt and
r30_jec_top_1_1_signoff.txt. The tile's [frozen] items and goals:

::

  pass ports, netlist, clock_tree, logic, placement, pins, pin_order, outline: 0 changes
  pass listed: 0 frozen.except names that match no change
  note: netlist: frozen.except allows 31 changes
  note: logic: frozen.except allows 2 changes
  note: placement: frozen.except allows 6 changes
  pass cells_added: 23 (at most 30)
  pass cells_removed: 6 (at most 6)
  pass cells_resized: 0 (at most 0)
  pass cells_moved: 0 (at most 0)
  pass nets_rerouted: 63 (at most 80)

The top's [frozen] items and goals, with the level check of the tile:

::

  pass ports, netlist, clock_tree, logic: 0 changes
  pass cells_added: 0 (at most 0)
  pass cells_removed: 0 (at most 0)
  pass cells_resized: 0 (at most 0)
  pass jec_tile: build/signoff/jec_tile_1_1/report.json says PASS

Trials on the way, each read from a ``--only frozen`` run:

* Keeping base_layers at the tile failed on 165 fillers that the new cells
  displaced, and keeping the M1 layer failed on 59 new M1 to M2 vias of the
  touched nets. Neither can hold for a change that adds cells, so the
  tile's table keeps no layer.
* At the top, the 1.1 DEF is release 1.0's byte for byte, and the sign-off
  command stops on a start equal to the final layout ("frozen.start is the
  final layout itself"). Release 1.0's database as the start failed too,
  since the sign-off command's OpenROAD cannot read the layout tool's
  database (schema 0.139 against 0.129). The start is therefore release
  1.0's routed netlist, which allows the logical items only, and the DEF's
  checksum holds the placement and every wire.

The patched bench's overflow run fails on release 1.0's tile RTL, as it
must (make eco-bench-on-1-0, 21 failures before the bench's limit):

::

  BENCH FAIL at 2129.483 ns: result of tile 0 is f24000 after an overflow, expected tau 0, position 1c9 and energy 16383
  BENCH FAIL at 2129.483 ns: result of tile 0 (candidate at edge 2228) is f24000, expected one of 727fff (ensemble 0)
  BENCH FAIL at 2130.424 ns: result of tile 1 is 51064f after an overflow, expected tau 0, position 144 and energy 16383

The vectors of eco/vectors.patch are what the patched generator writes:
``python3 build/eco/source/model/gen_vectors.py --out DIR`` followed by
``diff -r DIR build/eco/source/tests/cases`` found no difference, and the
same comparison against a copy with one expected line changed failed. No
make target runs this comparison.

A direct run of the same bench before that target was written, in
Verilator with the overflow, vectors and single-with-overflow runs, gave 63
failures over the three runs.

The mutant survivors of these runs were 0, 8, 17, 30, 92, 93 and 113 at the
tile, all release 1.0's changes under other numbers, and 30 at the top, the
stage 3 gate's reset inverted in tile 9, which is new. make
check-survivors now replays it as stage3_reset_inverted (535 gating
failures). The top's survivor 4 was not drawn as a survivor here because
the extra bench catches it. The design's own bench does not: the word
register that its gate clocks has no reset and is always loaded again
before use, so no port shows the mutant, and the sign-off command's design
check refuses a bench that binds a probe to the clock gate cells
("places where the bench reaches inside the design").

Not run here: ``--release``, which r31 ran on a clean build.
