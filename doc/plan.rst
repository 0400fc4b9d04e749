Ruapehu-JEC plan
================

Ruapehu-JEC is the pileup-subtracting jet energy calibrator of the trigger
processor. It takes up to sixteen jet candidates per 40 MHz bunch crossing
from the jet finder, subtracts pileup from each, adds the leaf sum of a 24-tree
regression ensemble and returns the calibrated energy to the candidate sorter
that sits in the block's notch. It runs at 1.0625 GHz (0.941 ns at SS, 0.63 V,
100 C) on ASAP7 and is hardened as sixteen copies of one tile partition,
jec_tile, under the top jec_top. The ports and registers are given in the
Ruapehu-JEC interface note. This plan is the specification of the function,
the pipeline, the memories, the clocks and the floorplan.

Tree depth
----------

The tree depth sets the tile's size, and the specification accepts 3 to 5 after
trial synthesis with the throughput unchanged. We synthesized the tile at SS
for each depth, took the depth nearest the planned 20,000 cells first, and
then held it to the top's global route, which review finding BU-1 names as
the test of the stream trunks.

===== ========= ===== ========== ========== ===================================
Depth Tree bits SRAMs Tile cells Tile flops Top global route overflow (gcells)
===== ========= ===== ========== ========== ===================================
3     240       1     6,940      1,074      not run
4     496       2     8,040      1,338      about 330
5     1008      4     11,531     1,866      95,060
===== ========= ===== ========== ========== ===================================

Depth 5 came nearest the cell estimate but its 1008-bit trunks and 1,334-pin
tiles left the top's global route 95,060 gcells over capacity after three
floorplan changes (wider column channels, larger hub fences, placed
isolation gates), mostly vertical wiring over the tiles beside the row
channels. On the same floorplan depth 4 left about 330. Depth 4 is therefore
set, which is also the plan's depth and the specification's two SRAMs.

No depth comes near the planned 20,000 cells: depth 4 is 8,040, 60% short.
The function needs no more: every node shares the one feature register, the
median network is pruned to the two middle values, and datapath registers
that a valid qualifies carry no reset. Nothing is added to reach the
estimate. The floorplan is sized from the synthesized area instead, and the
counts are kept in the run table.

Function
--------

The candidate's regions, its 3x3 jet window and its veto bits are those of the
calorimeter trigger (CMS Regional Calorimeter Trigger Jet Logic, section 3,
and Performance of the CMS Global Calorimeter Trigger, section 2), as the
interface note gives them. A region with its overflow flag set counts as 1023
in every sum, in the median and in every feature. Regions are numbered as in the interface note: row 0 is
the north row, column 0 the west column, the core is rows and columns 1 to 3,
the centre is (2, 2) and the ring is the sixteen regions with r or c equal to 0
or 4.

* The pileup density is the median of the sixteen ring regions. With s the
  ring sorted in ascending order and indexed from 0, the density is
  floor((s[7] + s[8]) / 2).
* The core sum is the sum of the nine core regions. The subtracted energy is
  max(0, core sum - 9 x density), 14 bits.
* Sixteen features are formed, each 12-bit unsigned and saturated at 4095:

  ======= ===================================================================
  Feature Value
  ======= ===================================================================
  f0      subtracted energy
  f1      core sum
  f2      density
  f3      centre region
  f4      largest of the eight core regions around the centre
  f5      ring sum
  f6      window sum, all 25 regions
  f7      2x2 sum of rows 1 and 2, columns 1 and 2 (NW)
  f8      2x2 sum of rows 1 and 2, columns 2 and 3 (NE)
  f9      2x2 sum of rows 2 and 3, columns 1 and 2 (SW)
  f10     2x2 sum of rows 2 and 3, columns 2 and 3 (SE)
  f11     ring north and south rows, rows 0 and 4 (ten regions)
  f12     ring west and east columns, columns 0 and 4 in rows 1 to 3 (six
          regions), so that f11 + f12 is the ring sum
  f13     number of core regions above the density
  f14     number of veto bits set
  f15     position
  ======= ===================================================================

* A tree of depth D has 2^D - 1 nodes of {feature[3:0], threshold[11:0]} and
  2^D signed 16-bit leaves in quarter GeV (layout in the interface note). Node n
  goes left when its feature is at or below its threshold, and its children are
  2n + 1 (left) and 2n + 2 (right). Leaf j is the one reached by the path whose
  decisions, from the root down and with right as 1, spell j in binary. All
  node comparisons of a tree are made in parallel and the leaf is chosen from
  the decision bits.
* The 24 leaves are summed in quarter GeV. The energy is
  floor((4 x subtracted energy + leaf sum + 2) / 4), clamped to 0 to 16383.
  Any of the 25 regions with its overflow flag set forces 16383.
* Tau is set when none of the nine veto bits is set and no overflow flag
  forces the energy. Position and the mark pass through unchanged.

A saturated ring region makes the density meaningless, and the veto bit of a
saturated region is not reliable. From release 1.1 a result forced by an
overflow therefore has tau 0, whichever region overflowed. Release 1.0's rule
was narrower:

============================== ======================= =======================
Case                           Release 1.0             Release 1.1
============================== ======================= =======================
overflow in a core region      energy 16383, tau from  energy 16383, tau 0
                               the veto bits
overflow in the ring only      energy computed, tau    energy 16383, tau 0
                               from the veto bits
no overflow                    energy computed, tau    energy computed, tau
                               from the veto bits      from the veto bits
============================== ======================= =======================

An overflowed region counts as 1023 in the median, the sums and the features
in both releases.

The model in model/ is the executable form of release 1.0's rules, and test
vectors are generated from it. Release 1.1's model and vectors are those
with the patches in eco/ applied (make eco-source), which leave release
1.0's files as they are.

Pipeline
--------

Cycles count from the edge that samples cand_* (cycle 0) to the edge that
launches res_* (cycle 35). Every tile has the same stages, so the latency is
35 cycles for every slot against the limit of 44.

====== =================================== =====================================
Cycle  Stage                               Place
====== =================================== =====================================
0      input register, slot, tile select   west band
1      half hub candidate register          row channel
2      tile candidate register              tile
3      ring to 1023, compare layer 1 to 3   tile
4      median network layers 4 to 7, sums   tile
5      median, core and ring sums           tile
6      feature register                     tile
7-30   compare (A), tree t                  tile
8-31   leaf select (B), tree t              tile
9-32   accumulate (C), tree t; context 9    tile
33     round, saturate, tile result         tile
34     half hub result register             row channel
35     output register                      notch edge
====== =================================== =====================================

The split of the median network and sums over cycles 3 to 5 is the tile's own
choice, as long as the feature register loads at cycle 6.

A tile receives its next candidate 24 cycles after its last at the earliest,
while the last is still in its tree window. The front of the tile (candidate
register to feature register) is therefore free again once the features are
loaded. What the round stage needs travels with the window: at the first
accumulate (cycle 9) the accumulator loads 4 x subtracted energy + 2 + the first
leaf, and mark, tau, position and the overflow force move into a window
context register. The next candidate's first accumulate (cycle 33) meets the
round stage of the last one in the same cycle, which reads the accumulator and
context before they are loaded again.

Tile ports
----------

=============== ===== ========= ==============================================
Port            Dir   Bits      Description
=============== ===== ========= ==============================================
clk             in    1         core clock
rst_n           in    1         synchronous reset, from the half hub register
scan_en         in    1         scan shift enable
scan_in         in    1         chain input
scan_out        out   1         chain output, low until stitched
cand_valid      in    1         candidate for this tile, cycle 1 register
cand_mark       in    1         first candidate of its crossing
cand_energy     in    250       as the top's port
cand_overflow   in    25        as the top's port
cand_veto       in    9         as the top's port
cand_position   in    9         as the top's port
tree_stream     in    496       nodes of tree t + 1 with leaves of tree t
res_valid       out   1         result, cycle 33 register
res_data        out   25        {mark, tau, position, energy}
=============== ===== ========= ==============================================

tree_stream is 16 x (2^(D+1) - 1) bits at depth D. Every input comes straight
from a half hub register in the row channel, and every output is a register
of the tile, so the top's stage plan gives each port most of a cycle of wire
(see Timing budgets). rst_n reaches the tile through two registers, as a
candidate does, so a candidate that arrives in the first cycle after the reset
is released is accepted. Inside the tile the reset reaches stage k one cycle
after stage k - 1, again following the candidate.

The tile loads its tree register at its cycles 6 to 30 (25 loads, the last for
the leaves of tree 24) and expects the stream to carry 24 consecutive trees of
one ensemble from its cycle 6 on. It needs no tree index, because the sum is
formed before rounding and the order of trees does not matter.

Top units
---------

================= ===============================================================
Unit              Function
================= ===============================================================
jec_input_stage   input register, mark guard, slot count, drop rules, tile
                  select, mark bit, error events (cycle 0), candidate data
                  in one copy for each row channel
jec_rotation      tree rotation, SRAM read and write, ensemble in use, idle
jec_tree_ram      wrapper of the SRAM macros of one tree word
jec_stream_reg    SRAM output register and leaf delay register, one for each
                  trunk
jec_half_hub      candidate, stream and reset registers of a group in one row
                  channel, and its result register (cycles 1 and 34)
jec_stream_window stream windows of the four groups and the next value of
                  the trunk isolation enables
jec_trunk_gate    isolation gates on a stream trunk, in eight banks with
                  their own enable registers
jec_result_sched  delay line of accepted slots that names the tile due at each
                  result stage
jec_output_stage  output register (cycle 35)
jec_ahb_slave     AHB-Lite slave, registers, staging buffers, commit request
jec_core_status   core-to-fabric status and error flags
jec_sync_bit      two-flop synchronizer wrapper
jec_clock_gate    integrated clock gate wrapper
================= ===============================================================

Tree stream and rotation
------------------------

The two ensembles sit side by side in fakeram7_64x256 macros behind
jec_tree_ram. Macro m holds tree bits [256m +: 256] of every tree at address
{ensemble, tree[4:0]}, so one read of all macros gives one tree. Depths 3, 4 and
5 need one, two and four macros. Depth 4 is set (see Tree depth), so the block
holds two macros and the stream is 496 bits wide.

The rotation reads one tree per cycle, tree index 0 to 23 in turn, from the
ensemble in use. A read of an SRAM at edge r is registered at r + 1 in the
SRAM output register, and the leaf bits pass one more register, so after edge
e the stream carries the nodes of read e - 1 with the leaves of read e - 2. The
half hub registers the stream at e + 1 and the tile at e + 2. A tile whose
candidate was sampled at edge c therefore compares the nodes of reads c + 3 to
c + 26, and selects from the leaves of the same reads one cycle later.

* The rotation starts on the first accepted candidate. Its first read is at
  c + 2, a cycle ahead of the first that a tile uses.
* It runs while any accepted candidate still needs a read, that is up to edge
  c + 26 of the last accepted candidate, and then stops, so at idle the SRAMs
  are not read and the stream is still.
* While it runs the tree index advances by one every cycle, so every tile sees
  24 distinct consecutive trees.

The SRAM output register and the leaf delay register are built twice, one
copy for each trunk, and the input register holds the candidate data twice,
one copy for the lower and one for the upper half hubs. Each copy then has
all its loads in one half of the die, and its nets split from the other's in
the west band. With one register for both, the buffering of the 496 stream
bits and 293 candidate bits met where the middle channel crosses the column
channels of group 1, and global routing overflowed there by 275 gcells (see
run r12). The copies cost about 790 flops.

Each half hub loads its stream register only while a tile of its group needs
the stream. Each trunk has one set of isolation gates just past group 0's tap,
which hold the rest of the trunk at 0 while groups 1 to 3 are idle, so at
quarter load only group 0's half hubs and the short trunk to them toggle.
The gates come in eight banks of 62 bits, and each bank has its own enable
register beside it, loaded from the window logic's next value. These
registers are clocked in every cycle, not gated, so the edge that ends the
last window always loads the 0 that closes the trunk. With one
enable register for all 496 gates, its buffer tree and the trunk behind it
missed setup at SS by 111.9 ps to group 3 (run r15). More
isolation points would save power only at loads between quarter and full,
which are not specified, and would cost 496 gates each.

Results
-------

jec_result_sched is a delay line of {valid, tile index} written by the input
stage. Its tap at cycle 33 tells each half hub which of its tiles holds a
result, and its tap at cycle 34 tells the output stage which half hub to take.
A half hub therefore takes a result only from the tile that is due by the
schedule, and a result valid that was left set cannot meet another tile's
result on the bus. The valid flop of every stage is clocked while it is set,
so it always clears.

Ensemble load and control
-------------------------

The AHB-Lite slave on hclk holds CTRL, STATUS, ERROR and two 256-bit staging
buffers. Commits and ensemble switches cross to the core one at a time over
one request and acknowledge channel. A commit's request carries the buffer
index, the macro index and the address, and a switch's request a flag that
marks it as a switch and the ensemble to take. The payload and the buffer's
data are held stable from the request's rise until the synchronized
acknowledge has fallen. A new request is raised only when the request and
the synchronized acknowledge are both low, so a stale acknowledge can never
complete the next request. The round trip is six to seven hclk cycles at the
rated clocks, against eight for the eight lane writes of the next word, so a
host that writes back to back is not refused while the core is idle (see
Clock range).

The core serves a request only in an idle cycle out of reset. For a commit it
raises the write strobe and the acknowledge, and the word is written at the
next edge. For a switch it takes the ensemble as its ensemble in use and
raises the acknowledge. It lowers the acknowledge once the request has
fallen. The acknowledge has no reset, so a core reset cannot lower it under a
raised request and start a second write while the fabric changes the
payload, and a write whose strobe has risen completes through the reset.
During its own reset the core loads the synchronized ensemble of the last
switch sent, which is the one the fabric holds for it.

The slave sends a switch whenever CTRL.ACTIVE differs from IN_USE and the
channel is at rest. Commits wait while a switch is needed, so every commit
sealed after a CTRL write goes after that write's switch, into what is then
the standby ensemble. IN_USE is the ensemble of the last switch that the core
acknowledged, so it never shows an ensemble that the core has not taken.
The exception is a short reset of both domains, after which it reads 0 until
the core has taken ensemble 0. SWAP_PENDING reads 1 while a switch is needed
or its request is up.

A fabric reset alone raises no new request, but lets one that the core may
already be serving run to rest. The buffer of a commit in it stays pending,
and lane writes go to the other buffer. CTRL.ACTIVE loads the ensemble of the
last switch sent, which the core uses or is about to use. A fabric reset
while the synchronized CORE_RESET reads 1 is a reset of both domains. It
clears the channel, ACTIVE and IN_USE. CORE_RESET lags rst_n, so a core that
has just left its reset may still take the cleared request and raise an
acknowledge, which reaches the fabric up to 3 clk and 3 hclk edges later. No
request rises for five hclk edges after such a reset, so that acknowledge is
seen and falls before the next request, and cannot complete it.

A reset of both domains at five hclk edges in a row needs nothing more. The
core was then in its own reset, loading the synchronized ensemble of the last
switch, after the cleared ensemble and request had passed their synchronizers
(see Clock range), so it holds ensemble 0 and no request, as the fabric does.
A five-bit history of the reset, shifted at every hclk edge, gives both the
five-edge wait and this test. A flag keeps the result until hresetn rises,
because a later short reset of both domains within the same fabric reset (a
second rst_n pulse) cannot change the core's ensemble either. The core loads
the cleared ensemble again, and no request can reach it while hresetn is low.
After a shorter reset of both domains the slave marks a switch to ensemble 0
as needed, which the core takes once it is out of reset and idle, and
commits wait for it. Both sides then agree on ensemble 0 even where the two
resets overlapped by less than the synchronizers' lag.

The slave keeps an accepted-lane mask and the word address ({macro, tree})
of the buffer being filled. An accepted lane of the same word sets its bit,
one of another word restarts the mask with its own bit, and a commit clears
it. A lane-7 write is refused with ERROR unless the mask, including a lane
write still in its data phase, holds lanes 0 to 6 of the lane-7 write's word.
Without this a refused lane could leave stale data in a word that a later
lane 7 commits.

Core events (extra candidate, early mark, candidate before any mark) set a flag
in the core that is held until the fabric side has acknowledged it through a
synchronizer or the core is reset, so no event is lost to a short pulse.

Clocks and resets
-----------------

clk drives the tiles, the SRAMs and every core unit. hclk drives only the AHB
slave, the staging buffers and their synchronizers. The two are asynchronous.
Crossings use jec_sync_bit (two flops, no reset) and the commit channel, whose
data is qualified by the synchronized request.

Clock range
~~~~~~~~~~~

The crossings tie the clocks together only through cycle counts on both
sides. We count a two-flop synchronizer as passing a change by the second
edge of its receiving clock, and allow one edge more on one synchronizer of
each path for a change that meets a sampling edge. With the clk period
T\ :sub:`clk` less than half the hclk period T\ :sub:`hclk` (0.376 at the rated
clocks), the interface note's figures hold:

* The commit round trip, from the request's rise to the release of its
  buffer, takes two synchronizer passes on each side, the core's
  acknowledge register on each leg and two fabric registers. The core's part
  of a leg is three clk cycles, so the trip ends by hclk edge
  2 floor(3 T\ :sub:`clk` / T\ :sub:`hclk`) + 6, which is 8 for a ratio
  below 2/3. The next word's eight lane writes end at edge 8, so its first
  lane finds the buffer free. A late synchronizer adds an edge, and can refuse
  that lane.
* A core event that waits behind the acknowledge of the one before reaches
  ERROR within 5 hclk + 3 clk cycles, and 6 hclk + 3 clk with a late
  synchronizer, which is 7.5 hclk cycles at a ratio of 0.5.
* BUSY takes one clk register and a synchronizer, at most 3 hclk + 1 clk
  cycles, CORE_RESET the staged reset, its flag and a synchronizer, at most
  3 hclk + 2 clk cycles, and IN_USE the acknowledge's synchronizer and one
  register, at most 4 hclk cycles.
* At a reset of both domains the core may still serve the cleared request
  for up to four clk cycles, while the first lane write after the release
  lands two hclk cycles after the reset's first edge, so no word is written
  torn while 4 T\ :sub:`clk` < 2 T\ :sub:`hclk`. The acknowledge that such
  a request may raise shows in the fabric within 3 clk + 3 hclk cycles, under
  five hclk cycles, which is the wait before the next request.
* At power-up the core loads ensemble 0 within 4 hclk + 5 clk cycles of the
  start of the reset, 6.5 hclk cycles at a ratio of 0.5, and 8 hclk cycles also
  cover the 4 clk cycles that rst_n needs.
* A reset of both domains needs no switch once CORE_RESET has read 1 at five
  hclk edges in a row, e\ :sub:`1` to e\ :sub:`5`. The synchronizer's first
  stage took that value from the flag at e\ :sub:`3`, which the staged reset
  set at a clk edge no earlier than e\ :sub:`3` - T\ :sub:`clk`, where the
  core was in reset and loaded the synchronized ensemble. That edge lies
  2 T\ :sub:`hclk` - T\ :sub:`clk` > 3 T\ :sub:`clk` after e\ :sub:`1`, so
  it is the third clk edge after e\ :sub:`1` or a later one. The ensemble and
  request cleared at e\ :sub:`1` pass their synchronizers by the third clk
  edge, and by the fourth if the first sample resolves late, in which case
  that sample lies just after e\ :sub:`1` and the fourth edge also lies
  beyond 3 T\ :sub:`clk`. The core therefore loads ensemble 0 and sees no
  request, with no edge to spare as the ratio nears 0.5 (1.2 ns to spare at
  the rated clocks). The staged reset and its flag take 2 T\ :sub:`clk` <
  T\ :sub:`hclk`, and the synchronizer two edges, one more if late, so
  CORE_RESET reads 1 from the fourth hclk edge of an overlap at the latest,
  and the 8 hclk cycles of power-up give at least five such edges.

Both resets are synchronous in every flop that has one, and each is released
on its own clock's edge. Control flops (valids, counters, state, registers
seen over the bus) are reset. Datapath registers that are qualified by a valid
have no reset, and res_data is forced to 0 when res_valid is low. The input
and output stages take rst_n directly. One register (the staged reset) feeds
the half hubs and every other core unit, which keeps the port's fan-out small,
and the half hub's own register feeds the tiles, so the tiles see the reset
two registers after the port, the same as a candidate.

Clock gating and scan
---------------------

Every clock gate is an ICGx*_ASAP7_75t_* cell behind jec_clock_gate, which
is enabled while its domain's reset is asserted, so that every gated flop sees
the reset, and has scan_en on its test enable. The staging lanes' and the
commit payload's gates are the exception: a fabric reset leaves them shut,
because a commit whose request is up is still written from them. Each tile gates its clock root
with its activity, and each stage with its valid. The half hubs gate their
registers with their group's activity, and the input register gates its
candidate data with cand_valid. The target is at least 90% of flops behind a
clock gate.

Scan is inserted after the floorplan and stitched by placement. There is one
chain for each tile, seven for the core flops of the top and one for its fabric
flops, and no chain mixes clocks. Scan ports are declared in the RTL, with the
outputs tied low until stitching.

Timing budgets
--------------

The core clock is 941 ps at SS with 28 ps of setup and 8 ps of hold
uncertainty and 5% derates on cells and nets. Every stage of the pipeline above
starts and ends at a register, so a budget is only needed where a stage
crosses a boundary.

* Top ports. The specification gives 376 ps of input delay on cand_* and
  rst_n, 329 ps of output delay on res_*, and 1.375 ns both ways on the AHB-Lite
  ports and hresetn. That leaves about 540 ps from a candidate pin to the input
  register and 580 ps from the output register to a result pin, enough for the
  buffers and the wire from the die edge.
* Tile ports. Every tile input comes from a half hub register in the row
  channel beside the tile, and every tile output goes to one. We give the
  outside of the tile 450 ps each way (clock-to-output of the hub register,
  up to about 150 um of repeated wire along the channel and over the tile's
  edge, and the skew between the top's and the tile's clock trees). The tile
  keeps 941 - 450 - 28 = 463 ps from a pin to its first register, or from its
  last register to a pin, which covers the wire across a tile of about 70 um.
* Trunks and the result path. A stage of the stream, candidate or result path
  covers at most about 400 um with repeaters at SS, which a full cycle carries.

The core reset is timed as a candidate input and fans out to the input stage
within its first cycle. It then follows the candidate's registers, so no
reset path spans more than one stage.

Floorplan
---------

The floorplan follows the data flow: candidates enter on the west edge, the
stream leaves the SRAMs in the west band and runs east along two row
channels, and results leave at the notch. Every size below is derived in
the flow scripts from the synthesized tile, so a change of depth or tile area
moves the outline with it.

Tile
~~~~

* The core area is the synthesized cell area over 58%: 1,139.7 um2 at depth 4
  gives a core of 44.388 x 44.280 um (822 sites by 164 rows, 57.99%), and with
  a margin of 1.08 um on each side the tile is 46.548 x 46.440 um.
* All 822 signal pins sit on the north edge, on M3 and M5, at most on every
  second track: the candidate bus from the west, then the stream, clock, reset
  and scan at the middle, the rest of the stream, and the results. Each bus is
  in bit order.
* The tile routes on M1 to M5. Its grid is M1 and M2 rails with M5 straps
  0.12 um wide at a 5.4 um pitch, which are also its VDD and VSS pins. The
  M5 pitch was halved from 10.8 um after the first sign-off read 0.68% of
  static drop against the tile's 0.5% share.

Top
~~~

* Columns are 46.548 um tiles at a pitch of 58.32 um (channels of 11.772 um),
  starting 54.864 um from the west edge behind a 45 um west band. Rows are at
  y = 10.26, 68.58, 125.28 and 183.60 um, so the row channels are 11.88 um
  (lower), 10.26 um (middle) and 11.88 um (upper). Every channel is under the
  12 um limit.
* The die is an L of 373.680 x 239.760 um with the notch from x = 224.208 um
  (0.6 W) and y = 119.880 um (0.5 H). The notch's west edge lies inside the
  channel between columns 2 and 3 (218.052 to 229.824 um) and its south edge
  inside the middle channel (115.02 to 125.28 um), as review finding BU-3
  asks. W follows from putting the notch edge in the middle of that channel,
  H from the rows and 10 um margins.
* Tiles 4g to 4g + 3 of groups 0 to 2 stand in column g, rows 0 to 3. Tiles 12
  and 13 are in row 0 and tiles 14 and 15 in row 1 of columns 3 and 4. Rows 0
  and 2 are upright and rows 1 and 3 mirrored, so every tile's pins face the
  lower or the upper row channel.
* The two SRAMs are mirrored so that their pins face east, stacked at mid
  height in the west band (x = 10.8 um, y = 72.864 and 120.144 um), with the
  stream register between their pins and the tiles. The stack keeps 0.48 um
  (ten M4 tracks) between the two macros, since the lowest pin of the upper
  one lies 48 nm above its edge and abutting macros left a spacing fault on
  its wire (run r17). The candidate pins are on
  the west edge, clocks, resets, scan and AHB-Lite on the south edge, and the
  results on the notch's east-facing edge beside the output stage.
* Each trunk's stream register is fenced in the west band, in the strip
  between the SRAMs' pins and column 0's fence and in the corner beyond the
  SRAM stack next to its own row channel.
* Each half hub is fenced in its row channel beside its tiles, with stubs in
  the near halves of the column channels on either side. The output stage is
  fenced at the east end of the upper channel, beyond column 2's tiles and
  their halo, between them and the notch edge with the result pins (4.5 by
  10.8 um for 27 cells). Group 2's upper half hub therefore has no east stub,
  and its channel reaches the end of its tiles' pin field. In run r19 the
  output stage's fence was 12 um long and covered the last 7 um of that pin
  field, and the route left its worst knot of shorts there. Channel fill is
  49.6% (lower) and 57.7% (upper) at placement in run r20, against 58%.
* The top routes signals on M2 to M7. The trunks run east-west on M6 over the
  tile rows beside each row channel, and M8 and M9 carry only power.

Clock trees
~~~~~~~~~~~

The tile's tree starts at its root gate and runs through its stage gates. The
top's clk tree reaches the tiles' clock pins and the top's registers, and
takes each tile's own insertion delay (110 to 134 ps at SS) from its timing
view, so a tile's registers are balanced with the half hubs that feed them.
The tree is built to a skew of 40 ps, because the port budgets count from the
mean arrival and the registers behind the half hubs' stream gates otherwise
came 260 ps after the rest. No leaf cluster spans more than 30 um, since each
tile's clock pin is a short M3 stub in its pin field. The SRAMs are taken off
the clock while the tree is built and then hung on the leaf of the nearest
register that a tree buffer drives, so that they see the registers' latency.
hclk has a tree of its own.

Every clock net keeps twice the usual wire spacing. The leaf nets to the
half hubs run through the tiles' pin fields, where the neighbours of a clock
wire are signal wires on every second track, and with the usual spacing they
read 117 ps of slew at TT against 60 ps (run r15). A leaf drives at most 12
registers within 20 um, since leaves of 24 read up to 74 ps once routed
(run r18) and leaves of 16 within 30 um up to 84 ps (run r19), and a leaf
that takes an SRAM's clock pin is driven by the largest tree buffer. The
tree builder sized leaves on placement wires and gave most a BUFx4; those
driving 10 to 12 registers read 52 to 63 ps at TT on sign-off's parasitics
(run r24), so the top's leaf buffers are BUFx6f, chosen by the tree builder
so that it balances the tree with them. Swapped in after the tree was
built, they unbalanced it, and hold read -84 ps at global route (run r25).
The tile's tree is not changed.

The port budgets count from the mean clock arrival at the port registers
(the input stage and the output stage), and each of them must lie within 5%
of the period of that mean. The output stage at the notch ends a short
branch of the tree, and its registers came 67 ps early in one run (r18) and
90 ps late in another. After the tree is built, while the two groups' mean
arrivals lie more than 25 ps apart, the earlier group, the input stage's
registers or the output stage's, gets a delay buffer in front of its clock
pins. A step that does not bring the means closer is taken back and ends
the balance: in run r19 four steps of about 60 ps went back and forth
between the groups, and sign-off read 117.6 ps of port skew.

Scan enable
~~~~~~~~~~~

scan_en enters on the south edge beside clk and reaches every scan flop,
clock gate and tile. Placement builds its tree as a stage of the flow: the
loads are split in halves across the longer side of their bounding box until
a group is small enough for one buffer (24 loads at the leaves, 8 above),
level by level up to a root beside the port. Every net of the tree that is
longer than 100 um then gets repeaters along its path, which legalization
moves into the nearest channel rows. Without them the root net spanned
926 um and read 1.44 ns of slew in both modes (run r15).

Fences and repair cells
~~~~~~~~~~~~~~~~~~~~~~~

The half hub and stream register fences are inclusive, so that repeaters and
clock buffers can pass through them. Neighbouring fences meet in the middle
of the column channel between them and never overlap. A cell that a repair
or the clock tree adds and that touches a fence joins one of the fences
that it touches before every legalization, the one that holds most of the
cells that it drives, or else the one that it overlaps most, so that it ends
up wholly inside and is never pulled far. Every stage then checks that no cell lies across
a fence's edge and that every fenced cell lies inside its fence, and stops
otherwise. In run r15, 21 hold buffers straddled the boundary between two
half hubs' fences.

Power grid
~~~~~~~~~~

In the bands and channels the top's grid has M5 straps of 0.12 um for each
rail at 5.832 um, a tenth of the column pitch, M6 straps of 0.288 um at
5.4 um and M7 straps of 0.544 um at 10.8 um. Since the M5 pitch divides the
column pitch, every column channel has the same M5 straps: measured from the
channel's west edge, VDD at 1.5 and 7.332 um and VSS at 4.416 and 10.248 um,
and one more strap of each rail near the edge that the others leave far,
VSS at 1.0 um and VDD at 10.75 um. The rows in a column channel end at the
tiles' halos (0.54 um) and draw their current only through the M5 straps
across them, so no rail in a column channel runs more than 1 um beyond its
last strap. With
the former 5.4 um pitch, which the column pitch is no multiple of, the
rails of some channels ran up to 5.3 um past their last strap, and the
static drop peaked there at 12.5 mV (VDD) and 15.1 mV (VSS), at clusters of
clock buffers, against a mean under 2 mV (run r19). A VDD strap at
4.916 um serves the channel between columns 2 and 3 above the notch, where
the core ends 5.076 um from the channel's west edge, and each rail has a
strap within 1 um of the core's west and east edges. The floorplan stage
checks that every row's rails reach an M5 strap within 1.5 um of each end,
except beside the SRAMs, and fails otherwise (on run r19's floor plan it
reports 4.85 um). Each rail also has an M6 strap within 1.5 um of every
tile row's edge, in the channels and margins. Without them the south
margin's top row was fed from M6 4.4 um away and read 12.6 mV at its clock
buffers (run r20). Over
each tile it has M6 straps at 10.8 um and M7 straps at 21.6 um for each
rail only, of the same widths, which cross the tile's own M5 straps (its supply pins, at 5.4 um)
and carry the current down from the mesh. These straps are placed from the
tile's outline, symmetrically about its middle with VSS there, so every
tile, upright or mirrored, is fed at the same points of its M5 pins: VSS at
1.62, 12.42, 23.22, 34.02 and 44.82 um and VDD at 7.02, 17.82, 28.62 and
39.42 um from its bottom edge. No tile M7 strap crosses the pin edge: each
ends 1.18 um before it, 0.3 um past the tile's last M6 strap, so that the
pins under it rise to M7 on their own tracks. Where the VDD straps ran on
across the pin edge into the halo, the pins under them jogged sideways on
the three M6 tracks over their 0.2 um stubs, and all five router markers
that two rounds of rerouting left on run r24's layout were M6 shorts
between such jogs within 0.6 um of one of those straps. The tile's sign-off feeds its static drop at exactly these points, so
the drop along the M5 pins between them counts in the tile's 0.5%, and the
top's counts everything from the bumps down to them.
An M8 and M9 mesh of 1.6 um straps at 10.8 um covers the whole die. The
SRAMs' M4 supply pins are crossed by M5 straps of their own.

The block is fed from a bump array that the chip provides above M9. Each
bump lands on the M9 straps of its own rail under it and on no other, and
the top's LEF gives each bump as a supply pin of those straps. Each rail has
16 um pads at a 40 um pitch, and the VSS array is offset from the VDD
array by half a pitch in both directions, so the pads of both rails form one
checkerboard at 20 um that starts 10 um from the west and south edges. A pad
that would cross an edge of the L by at most half its size is moved inward
onto the die, and one that would cross it by more is left out. This moves the three VDD pads of the east column (y = 10, 50 and 90 um)
from x = 370 to 365.68 um, 4 um from their VSS neighbours, and the chip's
bumps must follow. This gives 48
VDD and 42 VSS pads, and every point of every edge, the notch's edges
included, lies within 29.9 um (VDD) and 34.2 um (VSS) of a pad of that rail
along x and y, inside one pitch. The floorplan stage checks this bound. With
the array centred on the die instead, the notch's west edge had no VDD pad
within 47 um, and the drop peaked there (run r15). Sign-off feeds the grid
only at the points of each pad's own M9 straps under it.

The 2% static drop is shared as 0.5% inside a tile and 1.5% at the top, each
SRAM counted at 5 mW.

Track budget
~~~~~~~~~~~~

The top routes on M2 to M7. Over a tile only M6 and M7 are free, since the
tile routes to M5. The pitches are 36 nm on M2 and M3, 48 nm on M4 and M5,
and 64 nm on M6 and M7, with M2, M4 and M6 horizontal. A strap takes its
width and a spacing on each side, so a 0.288 um M6 strap takes 6 tracks and
a 0.544 um M7 strap 11. The counts below are for one column, that is one
tile width of 46.548 um or one channel stretch of the same length.

Each half hub in the lower or upper row channel takes from the trunk and the
input stage, and drives into the two tiles beside it:

============================== ====== ==========================================
Net                            Bits   Path
============================== ====== ==========================================
tree stream                    496    along the trunk, into the hub registers,
                                      then to the same pin of both tiles
candidate data and mark        294    the same, from the input stage's copy
candidate valid, tile select   5      into the hub, one valid pin a tile
stream window, schedule, reset 7      into the hub
result valid and data          26     from each tile to the hub, 26 out
clock, reset, scan             5      to each tile
============================== ====== ==========================================

The tile's pin field holds these 822 pins on one 46.548 um edge, on every
second track of M3 and M5, so it uses 822 of the 1,081 places that the two
layers offer there.

============================================ =========== ====== =============
Cut                                          Nets        Tracks Use
============================================ =========== ====== =============
Row channel east-west, at the widest point   881         1,806  49%
(M4 and M6 in the channel, M6 over both
tile rows)
M7 over one tile, down from the trunk to the 398         674    59% (63% with
hub registers in the channel (half of the                       M7 at 10.8 um)
795 trunk bits lie over each tile row)
M7 over columns 0 and 1 and the channel      1,292       1,508  86%
between them, where the trunk also comes
down to its isolation gates and goes up
again (496 bits)
M6 over one tile, along the trunk            about 440   674    65% (71% with
                                                                M6 at 5.4 um)
Row channel north-south, M3 and M5 (pin      850 wires   2,262  73% before
wires straight across, 795 drops to the      and 795             vias and
hub registers' inputs)                       vias                straps
Row channel east-west, M4 alone, from hub    about 400   247    162%
registers in the column-channel stubs to
their pins, as placed up to run r17
============================================ =========== ====== =============

The last line is where the router failed. The placer spreads a half hub's
cells evenly over its fence, stubs included, and in run r17 between 51% and
80% of each half hub's registers stood in the stubs, up to 50 um from the
pins that they serve. Their wires had to run along the row channel to reach
the pins, on about 250 M4 tracks, so they spilled onto M6 and into the pin
fields. Hub registers that drive a tile pin are therefore placed under that
pin, in their row channel, before legalization, so that the wire to the pins
of both tiles is a straight M3 or M5 wire across the channel. Moving every
one of them (run r18) routed the top with no violation but filled the row
channels to 60% and 72% at placement, over the 58% that the floorplan
allows. The flow therefore takes the placer's buffers off the registers'
outputs and moves the trunks' isolation gates, which group 1's fences hold,
out of the row channels into the stubs. Then the registers whose pins lie
farthest from the stubs move under their pins until the part of the row
channel in the half hub's fence is 50% full, and the rest stand in the
stubs as near their pins as the stubs allow. Group 3's registers drive the
same pin of tiles in two columns and go, in pin order, under the two
columns' pins in turn. The enable tree and the repairs that follow bring
the whole channels to 49.3% and 56.9% at placement (run r24, 5,025
registers under their pins and 528 in the stubs). Run r20 counted the fill with the isolation gates in the
channels and left 174 and 191 of group 1's registers deep in its stubs,
whose wires reached their pins over the tiles on M7, and it put group 3's
registers in the middle between the two columns' pins, all in one 46 um
stretch. Its route left 376 violations. Under the nearer pin (run r23), 664
of group 3's registers stood under column 3's pins, and 44 of that route's
last 53 violations lay at tile 14's pin edge.
The stubs also keep the repeaters, clock buffers and, in group 1, the
isolation gates.

The grid over the tiles gives M6 and M7 back to the trunks and their drops,
and clock wires keep their spacing in the pin fields. The isolation gates
make the densest M7 crossing, over columns 0 and 1, at 86%. The tile's pins
stay on one edge: moving them to the tile's other edge would need a trunk in
the middle channel and half hubs at the die's north and south margins,
whose 10 um leave no room for them.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a fix found after
the masks are made can be wired in metal alone. They are added by a stage of
their own to release 1.1's routed databases (flow/common/spare.tcl), and
scripts/spare_plan.py places the groups and picks their cells from each
level's routed DEF, with the settings below from flow/jec_tile/spare.mk and
flow/jec_top/spare.mk.

Count and mix
~~~~~~~~~~~~~

A group holds what a small fix needs: inverters and a buffer, a two-input
NAND and NOR, an AND-OR and an OR-AND inverting gate, an XOR, a 2:1 select
and two flops. The kit has no multiplexer cell, so the select is an AO22
with a spare inverter on its select. Each function takes the cell that the
level's routed netlist uses most for it, drive strength and threshold
included, so that a spare can replace or join the logic beside it:

========== ================================= =================================
Function   Tile (uses in the routed netlist) Top (uses in the routed netlist)
========== ================================= =================================
Inverter   2 x INVx1_ASAP7_75t_R (775)       1 x INVx2_ASAP7_75t_R (4,935)
Buffer     1 x BUFx2_ASAP7_75t_L (822)       1 x BUFx2_ASAP7_75t_R (3,923)
NAND2      1 x NAND2x1_ASAP7_75t_R (97)      1 x NAND2x1_ASAP7_75t_R (17)
NOR2       1 x NOR2x1_ASAP7_75t_R (64)       1 x NOR2x1_ASAP7_75t_R (719)
AND-OR     1 x AOI21x1_ASAP7_75t_R (29)      1 x AOI21x1_ASAP7_75t_R (1)
inverting
OR-AND     1 x OAI21x1_ASAP7_75t_R (31)      1 x OAI22x1_ASAP7_75t_R (259)
inverting
XOR        1 x XOR2x2_ASAP7_75t_R (26)       1 x XOR2x2_ASAP7_75t_R (1)
Select     1 x AO22x1_ASAP7_75t_L (355)      1 x AO22x2_ASAP7_75t_R (2)
Flop       2 x SDFHx1_ASAP7_75t_R (1,070)    2 x SDFHx1_ASAP7_75t_R (6,993)
Tie        2 x TIELOx1_ASAP7_75t_R           2 x TIELOx1_ASAP7_75t_R
Cells      13                                12
========== ================================= =================================

The tile's logic is mostly complex gates behind inverters and small
buffers, and a sixth of its cells are flops, so its group has a second
inverter. The top is half registers and repeaters, so its group has the
same two flops among fewer gates. The count is about 2% of each level's
synthesized cells: 12 tile groups give 156 cells (1.95% of 8,012), and 32
top groups 384 (2.04% of 18,778). The tie cells are in that count. The
spares alone are 132 in the tile (1.65%) and 320 at the top (1.70%). A top
group has one inverter, so a fix that uses its select as a 2:1 multiplexer
takes that inverter too.

Spacing
~~~~~~~

* Tile: a grid of 4 by 3 groups over the 44.388 x 44.280 um core, at 11.10
  by 14.76 um. Each group needs three times its own row length (6.2 um) free
  within 3 um of its centre, and a grid point without that room moves to the
  nearest point that has it, by up to 3.5 um in the dense band of port
  registers along the north edge. Every point of the core then lies within
  12.0 um of a group centre. The group's cells spread up to 10.3 um from
  their centre, so the nearest cell of one kind can be farther: a core
  point may be 16.3 um from the nearest OAI21 and 15.2 um from the nearest
  spare flop. The room test counts free row length in bins of a whole
  micron, so its window can be up to 8 um wide rather than 6 um.
* Top: every register must lie within 25 um of a group. The groups are a
  greedy cover of the 8,710 registers, centred on registers with the same room
  around them, and a group whose registers all have a nearer group is
  dropped. This gives 32 groups, every register within 24.98 um: 11 in the
  west band beside the SRAMs, the stream registers, rotation and AHB-Lite
  logic, 9 in the lower and upper row channels beside the half hubs, 4 in
  the middle channel, 6 in the column channels where the hubs' stubs reach,
  and 2 in the south margin. The fences are inclusive regions, but the
  legalizer places no cell inside a fence that is not one of its members
  (section Fences and repair cells), so a group centred in a fence joins
  it. Groups g11 and g29 in the west band lie 1.4 um apart and share their
  free rows. The cells lie up to 3.0 um from their group's centre.

Ties and clocks
~~~~~~~~~~~~~~~

Every spare input is tied low through a TIELOx1 of its own group, and
outputs are left open. Liberty gives the tie cell no fan-out or load limit,
only its default transition limit of 4 ns, and its output has no timing
arc. We hold each tie cell to 20 inputs, and the stage shares a group's 27
inputs between its two tie cells (14 and 13), so that each tie net stays
inside its group.

A spare flop's clock, scan enable, scan input and data are all tied low. It
never sees a clock edge, so neither shift nor capture can change it, and it
is on no scan chain. On the clock tree it would add sinks to a tree that the
release keeps, load its leaves, burn clock power at idle and need balancing,
and a flop that the tree builder may not touch stops it. A metal-only fix
that uses a spare flop connects its clock to the nearest leaf of the tree
and its scan pins to a chain or to ground, and accepts the skew that the
leaf gives.

The spares, the tie cells and the tie nets are marked dont_touch in the
database, so that no repair uses or removes them. The mark is not in the
DEF, so the names carry them: spare cells are spare_gNN_FUNCTION_K and tie
cells sparetie_gNN_K, whose nets end in _low. make writes each level's spare
table (build/spare/LEVEL/spares.csv) from its 1.2 DEF.

Release 1.3 ECO
---------------

Release 1.3 changes the slave, the rotation and the core status unit as
section Ensemble load and control describes, and only the top's layout. The
change is made on release 1.2's routed top by flow/jec_top/eco_1_3.tcl. The tile
is release 1.2's.

The patched top is synthesized with release 1.0's script, constraints and
tile view, and scripts/eco_cones.py compares it with release 1.0's netlist.
It takes the cones of the 29 registers and 2 output ports whose next state
the patch changes, listed in flow/jec_top/release_1_3.mk, with the 7 new
registers, and fails if a listed cone came out the same, if a register is
missing from either netlist, or if a cone reads a cell that the routed top
does not have. Synthesis gives eight of the changed registers another flop
type, since their reset became a plain enable, so they are renamed to the new
netlist's names. The cones hold 236 cells.

The seven new registers are the switch flag, the switch's ensemble, IN_USE,
the check after a reset of both domains and the three bits of the wait after
it. A new register takes a spare flop of its type within 30 um (x plus y) of
the slave's CTRL register, whose clock leaf and scan enable it joins, and
otherwise a new flop beside that register. Four take the spare SDFHx1 flops
of groups g12 and g25, 12.8 to 26.2 um away, and three are new flops. Each
enters the fabric chain just ahead of the CTRL register. The two flops of
IN_USE's old synchronizer are removed and the chain closes over them, so
chain 23 grows by five flops. The spare gates are
not used, because the synthesized cones are mostly cells that the spare mix
does not hold (AO32, OA332, AND4 and the like), and a remapping onto the
mix would spread each cone over several groups.

A new cell starts at the mean place of the roots whose cones hold it, and
reads each signal of the routed top from its buffered copy whose driver is
nearest that place, because the synthesized netlist has none of the
layout's buffer trees. The legalizer places the new cells with every start
cell locked. Slew, load and setup are then repaired on estimated wires with
every start cell untouchable, which adds 5 buffers. Without that, the cone
of the rotation's IN_USE ran over 130 um of unbuffered wire and missed the
941 ps crossing bound by 667 ps. The touched nets lose their wires and are
routed again, and repair on extracted wires runs only where a slack got worse
than at the start and below zero, which it did not. The sign-off
configuration bounds the cells added, removed, moved and resized and the
nets routed again from these counts.

Release 1.4 ECO
---------------

Release 1.4 changes only the slave, as section Ensemble load and control
describes, and only the top's layout. Release 1.3's script runs again, on
release 1.3's routed top, whose DEF must have run r35's checksum. The old
netlist for the comparison is the one that release 1.3's ECO wrote, so every
name that a cone reads is the routed top's. The new cells and nets take the
prefix eco_1_4, since release 1.3's own are named eco_cell_* and eco_net_*,
and the cone script fails if a new name is taken.

The cones of the request, the switch flag, the switch's ensemble,
switch_check and the payload's clock gate (5 roots) and of the six new
registers hold 52 cells, 24 of them inverters. The five history flops and
the flag are new flops beside the CTRL register, and the three flops of the
quiet counter and 19 dead cells go. The free spare flops nearest the CTRL
register are 39.5 to 57.2 um away, beyond the 30 um reach, which keeps each
new flop on a short stub of its clock leaf. Spare gates of three cone cells'
types (NAND2, NOR2, OAI22), and the groups' INVx2, lie 6 to 17 um from the
new cells, one of each type in the nearest group. We leave them for a
metal-only change, because this ECO places new cells anyway and taking four
spares would leave the slave's neighbourhood without them. Placement needs
no repair buffer, 98 nets are routed again, and no repair is needed on the
extracted wires. The sign-off configuration bounds the cells added (52 cone
cells, 6 flops and up to 10 buffers), removed (the dead cells, the 3 flops
and 3 more) and the nets routed again (the touched nets with 0.72 neighbours
each, as release 1.3 measured, and about 15% more).

Power
-----

Power is standard-cell power at TT from three bench runs of 20 crossings:
full load (sixteen candidates a crossing), quarter load (four, always tiles 0
to 3) and idle (no candidates, rotation stopped). The targets are idle at most
16% and quarter load at most 45% of full load. The stream is the largest
load-independent term, so each half hub loads it only while its group needs
it, the trunks are isolated past group 0, and every tile gates its clock root
and stages. The SRAMs have only a typical view, so any figure that includes
them is an estimate.

RTL freeze
----------

The RTL is frozen at the commit that gave each trunk its own stream register
(9d930bc). From then on an RTL change needs a reason from a report, a review
or a failing test, and its commit names that reason. The outlines are fixed
with the RTL:

============== =============================== ==================================
Outline        Size                            Derivation
============== =============================== ==================================
Tile core      44.388 x 44.280 um              1,139.7 um2 of synthesized cells at
                                               58% utilization, on the site and
                                               row grid (822 sites by 164 rows)
Tile           46.548 x 46.440 um              core plus a 1.08 um margin
Die            373.680 x 239.760 um, an L      width: the notch's west edge at
               notched from x = 224.208 um     0.6 W lies in the middle of the
               and y = 119.880 um              channel between columns 2 and 3,
                                               behind a 45 um west band and
                                               columns at a 58.32 um pitch
                                               (11.772 um channels); height: four
                                               rows with row channels of 11.88,
                                               10.26 and 11.88 um and 10 um
                                               margins, which puts the notch's
                                               south edge at 0.5 H in the middle
                                               channel
============== =============================== ==================================

Both outlines follow from the tile's synthesized area, so a change of the
tile's logic would move them, and that is what the freeze prevents.
