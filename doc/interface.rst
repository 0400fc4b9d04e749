Ruapehu-JEC interface
=====================

Ruapehu-JEC calibrates up to sixteen jet candidates per bunch crossing. Each
candidate is registered at the west edge, calibrated in one of sixteen tiles
and returned on the result bus a fixed number of cycles later. The ensemble of
regression trees is loaded and selected over an AHB-Lite slave on the fabric
clock. This note gives what is seen at the ports and registers. The function of
a tile is given in the Ruapehu-JEC plan, section Function, and the reference
model in model/ is its executable form.

Clocks and resets
-----------------

========== ===== ===================================================
Port       Dir   Description
========== ===== ===================================================
clk        in    core clock, 0.941 ns at SS
hclk       in    fabric clock, 2.5 ns, asynchronous to clk
rst_n      in    core reset, active low, synchronous to clk
hresetn    in    fabric reset, active low, synchronous to hclk
========== ===== ===================================================

The cycle figures of this note and the promises of the staging buffers hold
while the clk period is less than half the hclk period (Ruapehu-JEC
integration notes, section Clocks).

Both resets are sampled as ordinary synchronous inputs on their own clock.
rst_n must stay low for at least 4 clk cycles and hresetn for at least 1 hclk
cycle. At power-up both must be low together for at least 8 hclk cycles, so
that CTRL.ACTIVE clears to 0 and the core takes it. A transfer presented in
the first cycle after a reset is released is accepted. While a reset is low,
the ports of its domain accept nothing: cand_* is ignored while rst_n is low,
and AHB transfers are ignored while hresetn is low (HREADYOUT stays high and
HRESP low).

Candidate input
---------------

============== ===== ===== ======================================================
Port           Dir   Bits  Description
============== ===== ===== ======================================================
cand_valid     in    1     a candidate is present in this cycle
cand_first     in    1     crossing mark, may come without a candidate
cand_energy    in    250   5x5 regions, 10 bits each, 1 GeV per count
cand_overflow  in    25    overflow flag of each region
cand_veto      in    9     tau-veto bit of each core region
cand_position  in    9     position, passed through
============== ===== ===== ======================================================

Regions are numbered row-major. Region (r, c) is at cand_energy[10(5r+c) +: 10]
and cand_overflow[5r+c], with row 0 at the north and column 0 at the west. The
core is rows and columns 1 to 3, the centre is (2, 2) and the ring is every
region with r or c equal to 0 or 4. cand_veto[3(r-1)+(c-1)] belongs to core
region (r, c).

The regions follow the regional trigger's format, a 10-bit transverse energy
sum of 4x4 trigger towers with one overflow bit, and a region's tau-veto bit
is set when more than two of its towers are active in ECAL or HCAL. A
candidate is tau-like when none of the nine veto bits of its 3x3 window is
set (CMS Regional Calorimeter Trigger Jet Logic, section 3). The core is that
3x3 jet window around the central region, as the global trigger's jet finder
also uses it (Performance of the CMS Global Calorimeter Trigger, section 2).
The block takes these fields as given and checks none of them.

There is no backpressure. The input register samples cand_* on every clk edge
(cycle 0 of the candidate) and applies these rules:

* A cycle with cand_first high is a crossing mark. It is accepted when no mark
  has been accepted since the core reset, or when it comes at least 24 cycles
  after the last accepted mark. A mark 23 cycles or less after the last accepted
  mark is an early mark: ERROR.EARLY_MARK is set, and that cycle's candidate and
  every candidate up to the next accepted mark are dropped without further flags.
* The slot of a cycle is the number of cycles since the last accepted mark, so
  the mark's own cycle is slot 0. A candidate in slot k below 16 is accepted and
  goes to tile k.
* A candidate in slot 16 or later is dropped and sets ERROR.EXTRA_CANDIDATE.
* A candidate before any accepted mark since the core reset is dropped and sets
  ERROR.NO_MARK.
* A mark without a candidate is accepted as usual. It produces no result, and
  the slots that follow count from it.

A mark accepted 24 cycles after the last is the closest that the block takes,
so a tile always receives its next candidate at least 24 cycles after its last.
Sixteen candidates in crossings that alternate between 26 and 27 cycles, the
length of a bunch crossing at 1.0625 GHz, are carried without loss.

Result output
-------------

=========== ===== ===== =========================================================
Port        Dir   Bits  Description
=========== ===== ===== =========================================================
res_valid   out   1     a result is present in this cycle
res_data    out   25    {mark, tau, position[8:0], energy[13:0]}
=========== ===== ===== =========================================================

============ ======== ==========================================================
Field        Bits     Description
============ ======== ==========================================================
energy       [13:0]   calibrated energy in GeV, 0 to 16383, and 16383 when
                      any of the 25 overflow flags is set (release 1.0: any of
                      the nine core flags)
position     [22:14]  cand_position of the candidate
tau          [23]     high when none of the nine veto bits is set and no
                      overflow flag is set (release 1.0: the veto bits alone)
mark         [24]     high on the result of the first accepted candidate of a
                      crossing
============ ======== ==========================================================

The result of a candidate sampled at edge n is launched at edge n + 35 and is
present for exactly one cycle. The latency is the same for every tile and every
load, so results leave in the order in which candidates arrived, one per cycle
at most. res_data is 0 when res_valid is low. No result leaves for a candidate
that was dropped.

AHB-Lite slave
--------------

=============== ===== ===== ====================================================
Port            Dir   Bits  Description
=============== ===== ===== ====================================================
ahb_hsel        in    1     slave select
ahb_haddr       in    16    byte address
ahb_htrans      in    2     transfer type, NONSEQ and SEQ are transfers
ahb_hwrite      in    1     write when high
ahb_hsize       in    3     transfer size, only 3'b010 (word) is accepted
ahb_hwdata      in    32    write data, in the data phase
ahb_hready      in    1     the bus is ready, qualifies the address phase
ahb_hreadyout   out   1     low in the first cycle of an ERROR response
ahb_hresp       out   1     high for an ERROR response
ahb_hrdata      out   32    read data, in the data phase
=============== ===== ===== ====================================================

A transfer is taken when ahb_hsel, ahb_hready and ahb_htrans[1] are high at an
hclk edge. A refused transfer gets the
two-cycle ERROR response: HRESP high with HREADYOUT low, then HRESP high with
HREADYOUT high. OKAY responses take no wait state, except the CTRL write
described under Ensemble switch. A write's effect takes place at the end of its data phase, and
a read in the next data phase sees it. HBURST, HPROT and HMASTLOCK are not
ports, so every burst is taken as single transfers.

An access gets ERROR when its size is not a word, when its address is not in
the map below, or when it is a refused write (see ERROR). A refused or unmapped
write changes nothing except ERROR.REFUSED_WRITE. Reads never set an ERROR bit.

Registers
---------

=================== ======== ====== =============================================
Offset              Name     Access Description
=================== ======== ====== =============================================
0x000               ID       RO     0x4A45_01_NN, NN = TREE_DEPTH
0x004               CTRL     RW     bit 0 ACTIVE, the ensemble the core is to use
0x008               STATUS   RO     state of the core and of loading
0x00C               ERROR    W1C    sticky error flags
0x1000 + 128t + 4l  TREE     WO     lane l of tree t of the standby ensemble
=================== ======== ====== =============================================

Writes to ID and STATUS are ignored with OKAY. Unused register bits read 0.
Everything else in 0x0000 to 0xFFFF is unmapped.

============ ==== =================== ==========================================
Register     Bit  Name                Description
============ ==== =================== ==========================================
CTRL         0    ACTIVE              ensemble the core is to use, reset as
                                      given under Reset of one domain alone
STATUS       0    IN_USE              ensemble of the last switch that the
                                      core has acknowledged
STATUS       1    SWAP_PENDING        the core has not yet taken ACTIVE
STATUS       2    COMMIT_PENDING      a committed word is not yet written
STATUS       3    BUSY                the core is not idle, 0 while the core
                                      is in reset
STATUS       4    CORE_RESET          the core is in reset
ERROR        0    EXTRA_CANDIDATE     a candidate came in slot 16 or later
ERROR        1    EARLY_MARK          a mark came under 24 cycles after the last
ERROR        2    NO_MARK             a candidate came before any mark
ERROR        3    REFUSED_WRITE       a write got an ERROR response
============ ==== =================== ==========================================

BUSY and CORE_RESET are synchronized from the core and lag it by up to four
hclk cycles, and IN_USE lags the core's switch by as much. The core-side ERROR
flags reach the register within eight hclk cycles of their event. Writing 1 to
an ERROR bit clears it, and an event in the same cycle wins.

Ensemble load
-------------

The SRAMs hold two ensembles, 0 and 1, of 24 trees. A tree at TREE_DEPTH D is
16 x (2^(D+1) - 1) bits, 496 bits at D = 4. Node n (0 to 2^D - 2) is at tree
bits [16n +: 16] as {feature[3:0], threshold[11:0]}, and leaf j (0 to 2^D - 1)
is at bits [16(2^D - 1 + j) +: 16] as a signed value in quarter GeV. Lane l of
the tree window holds tree bits [32l +: 32]. At D = 4 there are 16 lanes, and
lanes 0 to 7 and 8 to 15 are two 256-bit words, one for each of the two SRAMs.
Bits 496 to 511 are stored and never read.

* The standby ensemble is the complement of CTRL.ACTIVE. Only it can be
  written.
* A staging buffer collects the lanes of one 256-bit word (word l / 8 of
  tree t) by l mod 8. The host writes the eight lanes of a word with lane 7
  last. A lane of another word than the lanes accepted before it starts that
  word afresh in the same buffer.
* Writing the lane with l mod 8 = 7 commits the buffer only if lanes 0 to 6 of
  the same word have all been accepted into it since its last commit. Its
  target is then word l / 8 of tree t of the standby ensemble, fixed by that
  write. Otherwise the lane-7 write gets ERROR, is dropped and commits
  nothing, so a word is never stored with lanes that were refused.
* Two staging buffers alternate. After a fabric reset the first lane goes to
  buffer 0, or to buffer 1 while a commit of buffer 0 that the core took before
  the reset is still pending. A tree-window write that finds the next buffer
  still pending (both buffers full) gets ERROR and is dropped. While the core
  is idle, a host writing lanes back to back is not refused, from the first
  transfer after any reset. There are two exceptions, each of which can
  refuse the first lane of a word. A synchronizer of the handshake may
  resolve a change one cycle late. After a reset of both domains in which
  rst_n and hresetn were low together for less than 8 hclk cycles, commits
  may wait for a switch to ensemble 0 (see Reset of one domain alone), so the
  host waits for SWAP_PENDING to read 0 before it writes the tree window.
* A commit is pending from its lane-7 write until the core has written the word
  and the handshake has returned to rest. The core writes only in idle cycles,
  in commit order, and a commit sealed after a change of ACTIVE only once the
  core has taken the new ensemble.
* Reads of the tree window return 0 with OKAY. Trees 24 to 31 and lanes past
  the last of the depth are unmapped.

Ensemble switch
---------------

The core keeps the ensemble in use. A CTRL write that changes ACTIVE is sent
to the core as a switch over the commit handshake, ahead of every commit
sealed after it. The fabric raises the switch's request at the first hclk edge
after the write's data phase at which the handshake is at rest, and the core
takes it in an idle cycle. If ACTIVE changes again before the core has taken a
switch, the core takes that switch and then the new value. Once the core is
out of reset and idle, each switch or commit completes within nine hclk
cycles of its request. The core is idle when no accepted candidate still
needs a tree read, which is also when the tree rotation is stopped. A
candidate's result may still be in the pipeline then. BUSY rises at the edge that accepts a candidate and
falls at most 31 cycles after the last accepted candidate, once its last tree
has been read.

* All 24 trees of a candidate, and all candidates of one busy period, come from
  one ensemble: the one in use at the edge that accepts the candidate.
* A candidate accepted at the edge where the core takes a new ensemble is
  calibrated with the new one.
* A write to CTRL that changes ACTIVE while STATUS.COMMIT_PENDING is set gets
  ERROR and leaves ACTIVE as it was. Writing the same value is always OKAY.
  A CTRL write whose address phase finds a commit pending, counting a lane-7
  write in its data phase, takes one wait state (HREADYOUT low). It gets ERROR
  only if it changes ACTIVE and the commit is still pending at the end of that
  wait state. Every other OKAY response takes none.
* SWAP_PENDING reads 1 from the end of a CTRL write that changes ACTIVE until
  the core has taken the switch. Once a STATUS read shows SWAP_PENDING = 0,
  every candidate accepted after it uses the ensemble that IN_USE shows, which
  is ACTIVE. Candidates accepted between the CTRL write and that read may use
  either ensemble (the order is free), and each uses one ensemble for all its
  trees.

The usual sequence is: write the eight lanes of each word of each tree, wait for
COMMIT_PENDING to clear, write CTRL.ACTIVE, and wait for SWAP_PENDING to clear.

Where requests meet
-------------------

============================================ ====================================
Case                                         Outcome
============================================ ====================================
candidate and a switch at one idle edge      the core takes the new ensemble, and
                                             the candidate uses it
ACTIVE change, then lane-7 writes            the commits wait until the core has
                                             taken the new ensemble
ACTIVE change while a switch is outstanding  the switch completes, then the new
                                             value is sent
fabric reset alone with a request up         the switch or commit completes
reset of both domains with a request up      a commit may or may not be
                                             written, the core ends on
                                             ensemble 0
core reset with a request up                 taken once the core is out of reset
                                             and idle, or completed if its write
                                             had begun
commit arrives while busy                    waits for the first idle cycle
ACTIVE change while busy                     applied at the first idle cycle
ACTIVE change while a commit is pending      ERROR, ACTIVE unchanged
lane 7 and a CTRL write back to back         lane 7's target is the complement of
                                             ACTIVE at lane 7's data phase
tree-window write with both buffers full     ERROR, dropped
lane 7 before lanes 0 to 6 of its word were  ERROR, dropped, no commit
all accepted
W1C of an ERROR bit and a new event          bit stays set
17th candidate of a crossing                 dropped, EXTRA_CANDIDATE
mark 23 cycles after the last accepted       dropped with its crossing, EARLY_MARK
mark 24 or 25 cycles after the last          accepted
candidate before any mark                    dropped, NO_MARK
mark without a candidate                     accepted, no result
non-word access                              ERROR
unmapped access                              ERROR
read of the tree window                      0, OKAY
============================================ ====================================

Reset of one domain alone
-------------------------

A core reset (rst_n low, hresetn high):

* clears every candidate in flight, the mark history, the tree rotation and
  the result path. No result leaves for a candidate accepted before the reset,
  and res_valid is low from the first edge that samples rst_n low until the
  result of a candidate accepted after the reset.
* loads the ensemble of the last switch sent to the core into its ensemble in
  use, so the ensemble in use is kept.
* leaves the fabric domain working. AHB accesses are served, CORE_RESET reads
  1, and commits and switches stay pending until the core is out of reset and
  idle. A commit write that the core had begun is completed, and one that it
  had not begun is made after the reset, so each commit is written once and
  never from a request that the fabric has lowered.
* clears a core event that the fabric has not yet seen, so an event less than
  one hclk cycle before the first edge that samples rst_n low may not reach
  ERROR.
* leaves the SRAM contents unchanged.

A fabric reset (hresetn low, rst_n high):

* loads CTRL.ACTIVE with the ensemble of the last switch whose request was
  raised, which the core uses or is about to use. A fabric reset at or before
  the edge that would raise a switch's request keeps the previous value. A
  fabric reset alone (CORE_RESET reads 0 at it) therefore never switches the
  core to an ensemble that may not have been loaded, and every candidate
  after it uses a whole ensemble.
* is taken as a reset of both domains if CORE_RESET reads 1 at any of its
  edges (CORE_RESET lags rst_n by up to four hclk cycles), as given below.
* clears ERROR and the staging-buffer state. After a fabric reset alone, a
  switch or commit whose request is up completes, and SWAP_PENDING or
  COMMIT_PENDING reads 1 until it has. That is the oldest pending commit,
  unless a switch is outstanding, and the other pending commit is dropped.
  The buffer of a commit that completes is not written again before its
  release. Tree writes are accepted from the first transfer after the reset.
  After a reset of both domains, within the clock range of the integration
  notes, the core has finished any write from the staging buffers by then,
  so no word is written torn.
* leaves the core working. Candidates are calibrated as before.
* A core event while hresetn is low, or in the eight hclk cycles before, may
  or may not show in ERROR after the release.

A reset of both domains (hresetn low while CORE_RESET reads 1):

* clears the handshake, ACTIVE and IN_USE, and no request rises in the first
  five hclk cycles after hresetn's release. A commit whose request was up
  may or may not be written, and COMMIT_PENDING reads 0 after the reset.
* leaves the core on ensemble 0, taken in its own reset, if rst_n and
  hresetn were low together for at least 8 hclk cycles during the fabric
  reset. SWAP_PENDING then reads 0 after the release, as at power-up.
* after a shorter overlap may switch the core to ensemble 0 once it is out
  of reset and idle, and SWAP_PENDING then reads 1 until it has.

Scan
----

============ ===== ===== ======================================================
Port         Dir   Bits  Description
============ ===== ===== ======================================================
scan_en      in    1     shift enable, low in functional mode
scan_in      in    24    chain inputs
scan_out     out   24    chain outputs, low until the chains are stitched
============ ===== ===== ======================================================

Chains 0 to 15 run through tiles 0 to 15, chains 16 to 22 through the core
flops of the top and chain 23 through the fabric flops. No chain mixes clocks.
In shift mode both clocks run at 10 ns with scan_en high.
