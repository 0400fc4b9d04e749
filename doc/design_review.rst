Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, from three sides: ordinary operation, limits
and mode changes, and budgets. Each finding below was worked as a concrete
case. The plan now carries every fix, and each finding has a bench run or a
flow run that covers it. Bench runs are named by their plusargs
(``+test=NAME``).

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
OP-1     high     crossings 26 cycles apart: tile k loads    accumulator starts at 4 x subtracted energy  bench ``spacing`` (crossings 24, 26
                  its next candidate before the last one's   + 2, and mark, tau, position and overflow    and 27 cycles apart with distinct
                  round stage, so results carried the next   force move into a window context register    values), ``workload``
                  candidate's energy and position            at the first accumulate
OP-2     medium   leaf select paired tree t's path with      the register at the SRAMs delays the leaf    bench ``spacing`` and ``vectors``
                  tree t + 1's leaves                        bits by one cycle                            (leaves differ per tree, checked
                                                                                                          against both reference models)
OP-3     medium   "floor((v8 + v9) / 2)" read 0-based gave   the plan writes s[7] and s[8] of the         model test of the ring 0 to 15
                  the 9th and 10th values (density 8,        ascending sort indexed from 0                case, bench ``spacing`` and
                  energy 128 against 7 and 137)                                                           ``vectors``
OP-4     medium   a tile's root gate closed with its result  a valid flop's gate is enabled while the     bench ``single`` (one candidate,
                  valid still set, repeating the result      valid is set, and half hubs and the output   idle, a new crossing) and
                  and colliding on the hub bus               register take the tile due by the schedule   ``spacing`` (results never repeat
                                                                                                          or collide at the ports)
OP-5     medium   back-to-back ensemble load got ERROR on    two staging buffers that alternate, ERROR    bench ``load_switch`` (whole
                  the first lane after lane 7                only when both are full                      ensemble back to back while idle)
LM-1     high     gated flops never saw the synchronous      clock gate wrapper open during its domain's  four-state simulation after reset,
                  reset, and a core reset alone left tile    reset, and the core reset reaches hubs and   bench ``core_reset``
                  state stale                                tiles through the candidate's registers
LM-2     high     a fabric reset cleared the staging         staging data and addresses have no reset,    bench ``fabric_reset`` (reset at
                  register while the core still saw the      held while the request or the synchronized   each phase of a commit, then a
                  request, writing a torn word               acknowledge is high, and a new request       full reload checked through
                                                             waits until both are low                     results)
LM-3     medium   the AHB access in the first cycle after    both resets are released synchronously to    bench ``core_reset`` and
                  reset was dropped with an OKAY response    their own clock and used directly            ``fabric_reset`` (access in the
                                                                                                          first cycle after each reset)
LM-4     high     a core reset alone changed the active      CTRL.ACTIVE is a fabric-domain level that    bench ``core_reset`` (ensemble 1
                  ensemble to a half-loaded one              the core follows at idle and loads during    active, ensemble 0 half loaded)
                                                             its own reset
LM-5     medium   a swap after lane 7 of tree 23 applied     a commit's target is fixed at its lane-7     bench ``load_switch`` (lane 7, an
                  first and the commit landed in the wrong   write, an ACTIVE change while a commit is    ACTIVE change and a candidate close
                  ensemble                                   pending gets ERROR, and the core applies a   together in each order)
                                                             pending change no later than any commit
BU-1     high     buses crossed a tile on M7 and did not     trunks and half hubs in the channels         top global route without overflow
                  fit at depth 5                             between rows 0 and 1 and rows 2 and 3,       at the chosen depth (``make
                                                             rows 1 and 3 mirrored, depth 4 set after     top-groute``, met in r15), top
                                                             depth 5 overflowed by 95,060 gcells, and     floorplan check (pin sides,
                                                             one stream register and candidate copy for   orientation); the detailed route
                                                             each half of the die                         is still open (r15, r16)
BU-2     medium   the middle channel needed 59% fill for     no spine stage, hubs in the row channels,    channel fill from the placed top
                  a spine stage, three hubs and the output   channel fill at most 58%                     (top floorplan check)
                  register
BU-3     medium   the notch's inner edge fell on column 2's  the notch's edges lie inside the column 2/3  top floorplan check (outline,
                  east edge, and row 1 tiles under the       and row 1/2 channels, tiles oriented by row  notch, channels, pin sides,
                  notch faced the die edge                                                                orientation)
======== ======== ========================================== ============================================ ===================================

A second reading of the plan against the requirements found two more cases
that held. Both were fixed in the plan, the model and the RTL.

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
SR-1     high     with both buffers full, lanes 0 to 3 of a  the slave keeps an accepted-lane mask and    bench ``load_switch`` (refused
                  word were refused, lanes 4 to 7 landed     the word address of the buffer being         lanes, drain, lane 7 refused, lanes
                  once a buffer drained, and lane 7          filled, and refuses lane 7 with ERROR until  rewritten, results from the new
                  committed a word with stale lanes 0 to 3   lanes 0 to 6 of its word were accepted       word), model tests
SR-2     high     a fabric reset alone returned CTRL.ACTIVE  during a fabric reset CTRL.ACTIVE loads the  bench ``fabric_reset`` (only
                  to 0, and the core then calibrated with    synchronized IN_USE, and clears to 0 only    ensemble 1 loaded, hresetn alone
                  ensemble 0, which had never been loaded    with the core in reset too                   in mid-traffic, every later result
                                                                                                          from ensemble 1), model test
======== ======== ========================================== ============================================ ===================================

A third case, that gating the hub clocks leaves the shared trunks toggling
at quarter load, did not hold: each trunk already had isolation gates past
group 0 that hold it at 0 while groups 1 to 3 have no window. An assertion at
the top now states this, and the quarter-load run exercises it.

The changes made for closure after run r15 (banked trunk enables, the grid
over the tiles, the bump array, the SRAM gap, the scan enable tree, the fence
rule, spaced clock nets and the track budget) were reviewed against the
requirements and the changed plan alone. Six faults and one gap were found.

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
CR-1     high     registers in the column-channel stubs      hub registers that drive a tile pin are      top detailed route (r18 clean, r19
                  reach their pins along the row channel on  placed under that pin, farthest first, up    73 violations, r26 to r28 clean),
                  about 250 M4 tracks for about 400 wires,   to 54% of the row channel                    channel fill in the floorplan check
                  and the thinner grid does not touch that
                  cut
CR-2     high     16 um pads drawn on M9 would cover straps  the bumps are the chip's, above M9, and      top LEF check (each bump a pin of
                  of the other rail and short VDD to VSS     each lands on its own rail's straps only;    its own rail's straps), sign-off
                                                             the plan says so                             feed points on own straps
CR-3     medium   the trunk comes down to its isolation      the crossing is a line of the track budget   top detailed route (r18)
                  gates and goes up again, a cut the budget  (86% of M7 over columns 0 and 1)
                  left out
CR-4     medium   with straps every 21.6 um placed from the  straps over a tile are placed from its       tile sign-off static drop with the
                  die, each tile row was fed at different    outline, symmetric about its middle, M6 at   new feed points (r18), top static
                  points, and the drop along the tile's M5   10.8 um, and the tile's sign-off feeds its   drop
                  between them counted at neither level      drop at exactly those crossings
CR-5     medium   three VDD pads moved 4.32 um inward no     the plan and the integration notes state     top LEF check (a port at every
                  longer match a regular bump array          the moved pads as part of the array that     pad), floorplan bump check
                                                             the chip provides
CR-6     low      a repeater joined the fence of the cells   a new cell joins only a fence that it        flow fence check at every stage
                  it drives and was pulled 44 um into        touches, choosing the one that holds most
                  another group's fence                      of its loads
CR-7     low      the bank enable registers, if gated with   the plan states that they are clocked in     RTL assertion on the trunks at
                  the groups, would miss the edge that       every cycle, as the RTL has them             quarter load (bench ``quarter``)
                  loads 0 and keep the trunk toggling
======== ======== ========================================== ============================================ ===================================

The changes made after the release build r19 (the M5 straps of the
channels, the output stage's fence at the end of the upper channel, the
order in which hub registers are counted and moved, the clock leaves and the
port register balance) were reviewed against the requirements and the
changed plan alone. One fault and five judgements were reported.

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
RR-1     high     above the notch the channel between        a VDD strap at 4.916 um in every column      floorplan rail check (fails on
                  columns 2 and 3 is 6.156 um wide, so VDD   channel and a strap of each rail near the    r19's floor plan at 4.85 um), top
                  keeps one strap and its rails run 4.7 um   core's west and east edges, and the          static drop at sign-off
                  past it beside the output stage, and the   floorplan stage checks that every row's
                  core's west and east edges overhang too    rails reach a strap within 1.5 um of each
                                                             end
RR-2     medium   group 2's upper half hub has one stub, so  none: the registers whose pins lie nearest a top detailed route
                  its registers left there all leave one end stub are the ones left there, at its mouth
                  of its channel on M4
RR-3     medium   the upper channel ends 0.3 points under    the cap is 50%, which leaves 56.9% at        floorplan check in CI
                  the 58% at placement, which a small growth placement (r24), and the placement repeats
                  of the enable tree or the repairs would    exactly at the pinned thread count
                  break
RR-4     medium   the balance compares the two groups'       the clock tree stage reports the largest     sign-off port skew
                  means, while sign-off holds every port     distance of a port register from the mean of
                  register within 47 ps of the mean of all   all of them
                  of them, which the 604 input registers
                  dominate
RR-5     low      no run shows that leaves of 12 registers   the plan states one leaf rule, and the       sign-off clock slew at TT
                  within 20 um meet 60 ps, and an SRAM's     SRAM's leaf gets the largest tree buffer
                  clock pin joins a leaf after the tree
RR-6     low      the row-channel M5 straps now stand at the none; whether the router reaches such pins   top detailed route
                  same places over every tile's pin field    is judged by the route
                  and may lie over M5 pins
======== ======== ========================================== ============================================ ===================================

The changes after run r24 (the tiles' M7 straps ended before the pin edge,
and BUFx6f leaf buffers in the top's clock tree) were reviewed in the same
way, against the requirements and the changed plan alone. The reviewer read
the first version of the leaf change, a swap after the tree was built, and
two of its findings (RR-8, RR-9) describe how run r25 then failed.

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
RR-7     medium   only BUFx4 leaves were swapped, so a leaf  the tree builder drives every leaf cluster   sign-off clock slew at TT
                  of 9 to 12 pins that got another small     with a BUFx6f, whatever its pin count
                  buffer would keep it
RR-8     medium   a swap after the tree was balanced moves   the swap is taken out, and the tree builder  top global route (r26: hold -46.2
                  the skew and the slew one level up, and    balances with the BUFx6f leaves; r25, with   ps before repair, no overflow),
                  nothing measures them again                the swap, read -84 ps of hold at global      sign-off clock slew and hold
                                                             route and did not route
RR-9     low      the plan gave no order for the swap, the   the leaves are chosen by the tree builder,   sign-off port skew
                  SRAMs' leaf and the port balance, nor      so the SRAMs and the port balance follow
                  said whether the tile's tree changes       it; the plan states that the tile's tree
                                                             is not changed
RR-10    low      M5 pins lie every 96 nm and M7 tracks      none: the pins' jogs now reach M6 tracks     top detailed route (r26: no
                  every 64 nm, so most pins under a strap's  above the stubs that no strap covers         violations)
                  span still jog on M6
RR-11    low      no check holds the strap-end rule, so a    the floorplan stage fails when no tile M7    top detailed route, sign-off
                  later grid change could bring back the     strap is ended at a pin edge; a check of     static drop
                  shorts or cut the last M6 strap's via      each strap's end is not written
======== ======== ========================================== ============================================ ===================================

Release 1.1 changes the tile's overflow rule by an ECO on release 1.0's
routed tile. The change (the RTL patch, the cone extraction, the ECO stage,
its make rules and the 1.1 sign-off configurations) was reviewed against the
requirements and the plan alone, with one run's ECO log, timing report and
timing models. The reviewer simulated release 1.0's and 1.1's tiles against
a reference written from the plan, evaluated the 23 new cells, compared the
tile's timing models of both releases and modelled the dead-logic sweep. One
fault and five weaknesses were reported.

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
EC-1     high     ring region 0 overflowed with no veto bit  the model, vectors and bench get the 1.1     bench ``overflow`` (tile) and
                  gives 16383 and tau 0 in the 1.1 RTL, but  rule as patches in eco/, with overflow       ``single,overflow`` (top), which
                  the change came as an RTL patch alone, so  cases in every slot, 24 cycles apart, and    fail on release 1.0's tile RTL
                  the 1.0 model and vectors still expected   the last candidate of each crossing forced   (``make eco-bench-on-1-0``), model
                  a computed energy and tau 1                                                             tests
EC-2     medium   the sweep could remove a two-output cell   a cell is removed only when none of its      rerun of the ECO (same DEF), proof
                  (a half adder whose CON is dead and whose  outputs reaches a load                       of the ECO tile against the
                  SN feeds a register) with one output still                                              patched RTL (``make
                  in use                                                                                  eco-tile-equiv``)
EC-3     low      a dead net read by two dead cells was      nets are queued by name and skipped once     rerun of the ECO (same DEF)
                  queued twice and read after it was         destroyed
                  destroyed
EC-4     low      the ECO log gave slack before the          the routed tile's slack is read from its     ECO log (``Eco: routed``)
                  extracted wires were read, so hold read    written and read SPEF
                  -2.26 ps where the routed tile had +6.2 ps
EC-5     low      the top's timing models and port reports   none needed: the top's setup reads each      fast port report (the log reads
                  seemed to get the tile's slow model at     corner's tile model in place of the slow     jec_tile_fast.lib)
                  every corner                               one
EC-6     low      the plan's pipeline table loaded the       the table loads the context at cycle 9, as   document only
                  window context at cycle 6, its prose and   the RTL does
                  the RTL at cycle 9
======== ======== ========================================== ============================================ ===================================

The review's other cases held:

* The force is formed from the candidate register, loaded at cycle 2, into
  the context register at cycle 9 (the first accumulate). The candidate
  register cannot load again before cycle 26, so the force and tau belong to
  the candidate in the window.
* A forced result's round stage (cycle 33) meets the next candidate's first
  accumulate. The result register takes the old context and sum in that
  cycle, and sum_done clears the result in the next. The reviewer's 3,006
  results at the 24-cycle spacing, forced then plain and plain then forced,
  had no error, and the bench's overflow sequence repeats it in every tile.
* The ECO adds and removes only inverters and AND, OR and NAND gates. No
  register, clock gate, scan path or clock net changes, as [frozen] shows at
  sign-off (clock tree kept, 1,338 scan flops and 12 clock gates).
* The tile's timing models of both releases have the same arcs. Setup and
  hold at its inputs moved by up to 2.4 ps at SS and 1.2 ps at FF, and
  clock-to-output by at most 0.03 ps. The top is timed again with the 1.1
  models at sign-off, in flat timing and in the views' port reports.

Release 1.2 adds spare cells to release 1.1's routed databases at both
levels. The change (the group plan, the spare stage, the spare table, its
make rules, the 1.2 sign-off configurations, the own checks' changes and
the survivor 4 proof) was reviewed against the requirements and the plan
alone, with the development build's spare logs, DEFs and first sign-off
runs (run r32). The tie cell and scan flop were looked up in Liberty, the
plan script was run again on both levels, the start and final DEFs were
compared net by net, and a small equivalence case with a tied flop was run.
Three faults and nine weaknesses were reported.

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
SP-1     high     the top's first 1.2 sign-off failed its    the router takes up the wires of neighbours  r32 and r33 sign-off goals
                  own goal, 422 nets routed again against a  that cross the new pins and tie wires in the (nets_rerouted), clocks (slew
                  bound of 160: the 64 tie nets and 358      channels, and the stage routes through it,   59.2 ps, port skew 39.4 ps as in
                  neighbours, five of them clock leaves      so the bound is now 440, from the count,     release 1.1)
                  (clknet_leaf_17__09647_ beside group g04)  with its reason in the configuration. The
                                                             five clock leaves keep their spacing rule
                                                             (NONDEFAULTRULE clock_spacing in the DEF).
                                                             Holding every other wire, as the closing
                                                             notes describe, is not done (release notes)
SP-2     medium   the tools notes had no row for the spare   rows added; the mutant writer moved to       document only
                  stage, the 1.2 tile proof or the survivor  scripts/
                  proof, and the mutant writer, which names
                  no tool, sat in tools/
SP-3     low      the README said that make signoff builds   the README describes release 1.2             document only
                  release 1.1
SP-4     medium   nothing bounds how far a spare lands from  none in the stage. The plan now says that    spare stage log (cells at most
                  its group: the plan's room test counts     the 12.0 um is to group centres and gives    10.29 um from their centre),
                  whole-micron bins, so its window is up to  the cells' spread; a metal fix reads the     spare table
                  8 um wide, and a core point can be 16.3 um spare table for the nearest cell of the
                  from the nearest OAI21 and 15.2 um from    type it needs
                  the nearest spare flop
SP-5     low      two top groups (g11 and g29, west band)    none: both groups were placed whole, and     spare stage log, spare table
                  sit 1.36 um apart and share free rows      each register still has a group within
                                                             24.98 um
SP-6     low      the 2% counts the tie cells: the usable    the plan gives both figures, and says that   document only
                  spares are 1.65% of the tile's             a top group's select uses its one inverter
                  synthesized cells and 1.70% of the top's
SP-7     low      a repair in the spare stage would add      none: the stage repairs only where a slack   spare stage log (Repair: not
                  cells beyond the plan's count              got worse and below zero, and cells_added    needed at both levels), goals
                                                             then fails the sign-off
SP-8     medium   the targets check runs the floor plan      every fail line of the tile's floor plan     make spare-checks (r32, r33),
                  check without judging its exit, so its     check and the top's verdict line are now     fails on a report with one line
                  chain and scan enable lines could fail     faults of the targets check. The scan        turned to fail (r32)
                  unseen                                     enable tree may pass through HB hold
                                                             buffers, which only the routed tile has;
                                                             the placed tile that CI and release 1.0
                                                             judge has none
SP-9     medium   nothing checked the spare gates' wiring:   the spare table fails unless every connected tests/spare (CI), spare table in
                  inputs on tie nets, outputs open, at most  pin of a spare is on a tie net of its group, make spare-tile and spare-top
                  20 loads on a tie                          their count equals the function's inputs
                                                             and no tie has more loads than the plan
SP-10    low      the spares are PLACED, not FIXED, in the   none: the integration notes tell an ECO to   document only
                  DEF, and dont_touch is not in the DEF      find them by name and fix them first
SP-11    low      the survivor 4 proof built release 1.0's   the proof builds the tiles from release      make proof-survivor-4 (r32)
                  tile RTL                                   1.1's patched RTL
SP-12    low      the plan said both that fences are         the plan says what the legalizer does with   document only
                  inclusive and that other cells are kept    a fence's non-members, and drops a trial
                  out, and cited a trial with no record      that has no record
======== ======== ========================================== ============================================ ===================================

The review's other cases held:

* A spare flop (SDFHx1) has CLK, D, SE and SI and no reset. All four are on
  tie nets and its output is open, so it never sees an edge in shift or
  capture and is on no chain. The scan check names the spare flops and
  leaves them out of the chains' count (24 in the tile, 448 flat).
* The timer lists the tied clock pins as unclocked. The sign-off command's
  clock and constraint checks passed at both levels with no entry.
* TIELOx1 has no fan-out or load limit in Liberty and no timing arc, and its
  transition limit is the default 4 ns. Each tie drives 13 or 14 inputs of
  its own group, and the stage stops above 20.
* Both abstracts came out equal to release 1.0's. The top's fence check
  passed with every spare at most 3.02 um from its group's centre.
* The tile's structure, equivalence, RTL and power checks passed with no
  entry. [frozen] counted the spares only under its exceptions.
* The plan script gave the same plans again on both levels, and the build
  rebuilt release 1.0's and 1.1's DEFs with their checksums.

Release 1.3 changes the ensemble switch and the commit channel of the top
(the RTL patch, the plan's sections Ensemble load and control and Clock
range, and the interface note). The change was reviewed against the
requirements, the failing cases that it mends and the changed documents
alone. The reviewer worked each case through the new RTL in small benches of
the slave, rotation, status unit and SRAMs wired as in the top, and
recomputed the clock range's figures from the RTL's cycle counts.

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
SW-1     high     a reset of both domains inside             no request rises for five hclk edges after   bench ``fabric_reset +races`` (its
                  CORE_RESET's lag after rst_n rose, with a  a reset of both domains, so the stale        fifth scenario); the review's
                  commit pending through the core reset      acknowledge shows and falls first            bench of the case, run again
                  that the core served at its first edge:
                  the reset cleared the channel, the switch
                  to 0 rose, and the stale acknowledge
                  completed it. STATUS read 0x00 and CTRL 0
                  while the core stayed on ensemble 1, and
                  a load of the "standby" ensemble 1 went
                  into the ensemble in use
SW-2     medium   in the same window the core may take the   the wait keeps the switch flag and the       reasoning only (it needs a late
                  cleared switch's ensemble within one clk   payload stable. The ensemble register still  synchronizer)
                  of its clearing                            clears at the reset, for a defined
                                                             power-up, and a value caught mid-change is
                                                             overwritten by the switch to 0 that follows
SW-3     low      the clock range left no torn-word margin   the range is "less than half"                document only
                  at exactly half the hclk period
SW-4     low      the interface note kept "written twice",   the note gives the rules as the RTL has      document only
                  used "handed" with no definition, gave     them: the kept commit is the one whose
                  the torn-word reason for a kept commit,    request is up, its buffer is not written
                  gave no time for a switch's request and    again, the edge that raises a switch, a
                  no bound on SWAP_PENDING or                nine-cycle bound, and three more rows under
                  COMMIT_PENDING, and had no meeting rows    Where requests meet
                  for a CTRL write during a switch, a
                  fabric reset or a core reset with a
                  request up
SW-5     low      the plan gave CORE_RESET one clk register  two (the staged reset and the flag), and     document only
                  and said that every clock gate opens in    the lane and payload gates as the exception
                  reset
======== ======== ========================================== ============================================ ===================================

The review's other cases held:

* The four failing cases of release 1.2 are mended: case 1 over 47 reset
  times 150 ps apart across the idle edge, case 2 over 150 runs, case 3 over
  20 runs with the CTRL writes 0 to 16 hclk cycles apart, and case 4 over
  375 runs (three reset forms, 125 phases), with exactly two SRAM writes and
  a payload unchanged for at least 941 ps before each write edge.
* A four-state run of the shortest power-up sequence (three release orders,
  four phases) left no unknown control after it. The switch flag, the core's
  acknowledge and strobe and the payload have no reset and resolve within
  the sequence.
* A fabric reset alone that keeps a commit, with lanes written at once after
  it (seven reset times, four phases), wrote the kept word whole, dropped the
  waiting one, wrote the new word and refused the next with both buffers
  full.
* The commit round trip at all 941 phases of the rated periods took six or
  seven hclk cycles, never eight.

Release 1.4 changes what a reset of both domains leaves in the slave (the
RTL patch, the plan's sections Ensemble load and control, Clock range and
Release 1.4 ECO, the interface note and the integration notes). The change
was reviewed against the requirements, the failing input and the changed
documents. The reviewer ran the project's bench and a bench of its own
around the top, with a synchronizer model that resolves a change near the
sampling edge a cycle late at random, and random resets of both domains
(either reset first, 1 to 12 hclk cycles of hresetn, 4 to 30 clk cycles of
rst_n, a quarter with a second rst_n pulse, a switch or commit in flight),
checking after each that the core's ensemble equals IN_USE and ACTIVE with
SWAP_PENDING at 0.

======== ======== ========================================== ============================================ ===================================
Finding  Severity Failing case                               Fix                                          Covered by
======== ======== ========================================== ============================================ ===================================
RE-1     medium   hresetn low 20 hclk cycles, rst_n low 22   a flag keeps the result of a long reset of   bench ``load_switch
                  clk cycles, high 8, low 4 again before     both domains until hresetn rises             +power_up_load`` (points 13 and 14
                  hresetn's release: the second short                                                     fail on the first 1.4 RTL); the
                  stretch of CORE_RESET set switch_check,                                                 review's case, run again
                  and a back-to-back load was refused from
                  the third word after an overlap of 10.5
                  hclk cycles. Both sides stayed on ensemble
                  0
RE-2     low      the plan and the RTL comment took the      the flag's sample is at the third edge, so   document only; the review's bench
                  flag's sample one hclk edge too late, so   the core's reset edge lies 2 hclk less 1 clk found no reset edge closer than 2.8
                  the margin was overstated (3 hclk less 1   after the first, more than 3 clk, which      clk cycles to the first edge
                  clk after the first edge)                  still covers the synchronizers with no edge
                                                             to spare as the ratio nears 0.5
RE-3     low      the plan said CORE_RESET reads 1 from the  the fourth edge and at least five edges,     document only
                  third edge of an overlap and that 8 hclk   which is the number needed
                  cycles give six edges
RE-4     low      the integration notes' release 1.3 text no a Release 1.4 section gives what release 1.3 document only
                  longer said that release 1.3 waited for    did and what 1.4 changes, and Resets gives
                  SWAP_PENDING after every reset of both     the wait after a short overlap
                  domains
RE-5     low      power-up step 4 let the load start after   after both resets are released, since        document only
                  hresetn's release, which refuses the third commits wait while the core is in reset
                  word while rst_n is still low
RE-6     low      the rules of a reset of both domains sat   a list of its own, and a row under Where     document only
                  under the fabric reset's heading, and      requests meet
                  Where requests meet had no row for it
======== ======== ========================================== ============================================ ===================================

The review's other points:

* The release notes' and design review's SW-2 text (a value caught
  mid-change is overwritten by the switch to 0 that follows) still holds.
  A reset of both domains inside CORE_RESET's lag lasts fewer than five
  hclk edges, so it is a short one and the switch to 0 follows.
* reset_history and the flag have no reset. A legal power-up fills the
  history within five edges, and the review's four-state run showed no
  unknown after the release. A power-up shorter than the rules' minimum can
  leave switch_check unknown in simulation, where release 1.3 set it to 1.
* No project test drives the corner of the clock range where the argument
  has no edge to spare (a clk period near half the hclk period with late
  synchronizers). The review's random runs covered clk periods of 0.9 to
  1.249 ns against 2.5 ns, 6,000 resets with no disagreement, and again
  1,500 on the final RTL.
