Runs
====

One row for each run that decided something. Slack is at SS (setup) and at
the corner named (hold), with 5% OCV and 28 ps of setup uncertainty. Area is
the standard-cell area and the utilization of the core. For the top, whose
core also holds the tiles and SRAMs, the utilization counts them, as the
sign-off command's does. For the top's rows before r27 the column gives the
die's outline, because their cell area was not kept. Figures marked (so)
are from the sign-off command, (pl) from placement where the row's stage gave
none, and (gr) from the repaired global route where the detailed route could
not be extracted; the rest are the flow's own reports. DRC counts the
router's violations left at the end of the flow. Rows marked "trial" were run
from the working tree between commits. The record of each run gives its
reports and what it left unchecked.

The sign-off excerpts (the .txt files) hold each run's check lines and its
verdict. They leave out the first line, which names the log folder, and the
figures line. Runs made in a checkout with no copy of the specification's
locked limits beside it (r18, r19 and r27) also lose their lock line,
which there reads not applicable, as their verdict lines say.

=== ===== ========================== =========== ====== ============= ======== ====== ================= =======
Run Level Stage reached              WNS ps      TNS ps Hold ps       Overflow DRC    Area              Commit
=== ===== ========================== =========== ====== ============= ======== ====== ================= =======
r01 tile  trial synthesis, depth 3-5 -63         n/a    n/a           n/a      n/a    12,525 cells at 5 86e579a
r02 tile  placement, scan, depth 5   +22.5       0      +10.4 (SS)    n/a      n/a    1,947 um2, 70.0%  572c7fd
r03 tile  clock tree, depth 5        +24.3       0      +4.5 (FF)     n/a      n/a    2,078 um2, 74.7%  92067a4
r03 tile  global route, depth 5      +5.7        0      +4.8 (FF)     0        n/a    2,078 um2, 74.7%  92067a4
r04 top   placement, tile views, d5  +72.5       0      +4.4 (SS)     n/a      n/a    channels 26%, 33% 92067a4
r10 tile  routed, hold repaired, d5  +27.4 (so)  0      +6.1 (FF, so) 0        0      2,090 um2, 75.1%  4534379
r05 top   global route, scan, d5     +72.3 (pl)  0      +15.7 (SS)    95,060   n/a    416.9 x 274.3 um  5ac37cd
r06 top   global route, depth 4      -113.4      -415   +19.1 (SS)    275      n/a    373.7 x 239.8 um  3f89fdb
r06 tile  routed, hold repaired, d4  +19.8       0      +6.4 (SS)     0        0      1,439 um2, 73.8%  3f89fdb
r11 tile  SIGNOFF PASS, depth 4      +27.8 (so)  0      +8.4 (FF, so) 0        0      1,439 um2, 73.8%  1fa041b
r12 top   global route, split trunks -80.1       -335   +23.3 (SS)    1        n/a    373.7 x 239.8 um  9d930bc
r13 top   global route, run D        -62.2       -118   -8.4 (FF)     2        n/a    373.7 x 239.8 um  trial
r13 top   global route, run E        -7.7        -8     +4.4 (FF)     10       n/a    373.7 x 239.8 um  c5a4e81
r13 top   detailed route, run D      n/a         n/a    n/a           2        5,524  373.7 x 239.8 um  trial
r14 top   whole sign-off, run E      +62.4 (so)  0      -2.0 (FF, so) 10       11,225 373.7 x 239.8 um  c5a4e81
r15 top   whole sign-off, ba6c034    -111.9 (so) -678   +3.1 (so)     0        9,637  373.7 x 239.8 um  ba6c034
r16 top   route, thinner straps      +29.1 (gr)  0      +9.2 (FF, gr) 1        3,673  373.7 x 239.8 um  trial
r17 top   whole sign-off, thin grid  +19.4 (so)  0      +2.0 (so)     0        3      373.7 x 239.8 um  ebb1485
r18 tile  whole sign-off, fed at M6  +27.8 (so)  0      +8.4 (FF, so) 0        0      1,439 um2, 73.8%  3d082f2
r18 top   whole sign-off, under pins +8.7 (so)   0      +6.4 (so)     1        0      373.7 x 239.8 um  3d082f2
r19 tile  release sign-off           +32.3 (so)  0      +7.1 (FF, so) 0        0      1,439 um2, 73.8%  57904ae
r19 top   release sign-off           -27.1 (so)  -27    +0.5 (so)     not kept 73     373.7 x 239.8 um  57904ae
r20 top   route, channel straps      +15.0 (gr)  0      -14.5 (FF,gr) 0        122    373.7 x 239.8 um  trial
r21 top   groute, group 3 buffers    -39.3 (gr)  -100   -17.1 (FF,gr) 6        n/a    373.7 x 239.8 um  trial
r22 top   route, gates out           +78.8 (gr)  0      +8.3 (FF, gr) 0        76     373.7 x 239.8 um  trial
r23 top   route, M6 at tile rows     +56.5 (gr)  0      +7.4 (FF, gr) 0        53     373.7 x 239.8 um  d22cbf0
r24 top   whole sign-off, alternate  +125.9 (so) 0      -35.4 (so)    0        7      373.7 x 239.8 um  ec54e2f
r25 top   route, leaves swapped      +75.5 (gr)  0      -63.7 (gr)    30       169951 373.7 x 239.8 um  afd625e
r26 top   whole sign-off, ECO split  +62.8 (so)  0      +6.2 (FF, so) 0        0      373.7 x 239.8 um  c50ed52
r27 tile  release sign-off           +32.3 (so)  0      +7.1 (FF, so) 0        0      1,439 um2, 73.8%  5393c38
r27 top   release sign-off           +62.8 (so)  0      +6.2 (FF, so) 0        0      6,106 um2, 49.9%  5393c38
r28 tile  release sign-off, lock     +32.3 (so)  0      +7.1 (FF, so) 0        0      1,439 um2, 73.8%  dd849f8
r28 top   release sign-off, lock     +62.8 (so)  0      +6.2 (FF, so) 0        0      6,106 um2, 49.9%  dd849f8
r29 tile  release 1.0 sign-off       +32.3 (so)  0      +7.1 (FF, so) 0        0      1,439 um2, 73.8%  8336b81
r29 top   release 1.0 sign-off       +62.8 (so)  0      +6.2 (FF, so) 0        0      6,106 um2, 49.9%  8336b81
r30 tile  1.1 ECO, whole sign-off    +25.7 (so)  0      +7.1 (FF, so) 0        0      1,440 um2, 73.9%  62433c2
r30 top   1.1, whole sign-off        +62.8 (so)  0      +6.2 (FF, so) 0        0      6,106 um2, 49.9%  62433c2
r31 tile  release 1.1 sign-off       +25.7 (so)  0      +7.1 (FF, so) 0        0      1,440 um2, 73.9%  f2056c0
r31 top   release 1.1 sign-off       +62.8 (so)  0      +6.2 (FF, so) 0        0      6,106 um2, 49.9%  f2056c0
r32 tile  1.2 spares, whole sign-off +25.7 (so)  0      +7.0 (FF, so) 0        0      1,460 um2, 74.3%  43ef866
r32 top   1.2 spares, goal missed    +62.5 (so)  0      +6.2 (FF, so) 0        0      6,160 um2, 50.0%  43ef866
r33 tile  release 1.2 sign-off       +25.7 (so)  0      +7.0 (FF, so) 0        0      1,460 um2, 74.3%  5123418
r33 top   release 1.2 sign-off       +62.5 (so)  0      +6.2 (FF, so) 0        0      6,160 um2, 50.0%  5123418
r34 top   1.3 ECO, cones unbuffered  -907.0      n/a    +5.1 (FF)     0        0      n/a               trial
r34 top   1.3 ECO, whole sign-off    +62.5 (so)  0      +6.2 (FF, so) 0        0      6,172 um2, 50.0%  3761cc1
r35 tile  release 1.3 sign-off       +25.7 (so)  0      +7.0 (FF, so) 0        0      1,460 um2, 74.3%  eeda64f
r35 top   release 1.3 sign-off       +62.5 (so)  0      +6.2 (FF, so) 0        0      6,172 um2, 50.0%  eeda64f
r36 tile  1.2 tile, whole sign-off   +25.7 (so)  0      +7.0 (FF, so) 0        0      1,460 um2, 74.3%  58c9afd
r36 top   1.4 ECO, whole sign-off    +62.5 (so)  0      +6.2 (FF, so) 0        0      6,175 um2, 50.0%  58c9afd
r37 tile  release 1.4 sign-off       +25.7 (so)  0      +7.0 (FF, so) 0        0      1,460 um2, 74.3%  b525587
r37 top   release 1.4 sign-off       +62.5 (so)  0      +6.2 (FF, so) 0        0      6,175 um2, 50.0%  b525587
r38 tile  1.4 rebuild, new machine   +25.7 (so)  0      +7.0 (FF, so) 0        0      1,460 um2, 74.3%  f9ab55b
r38 top   1.4 rebuild, new machine   +62.5 (so)  0      +6.2 (FF, so) 0        0      6,175 um2, 50.0%  f9ab55b
=== ===== ========================== =========== ====== ============= ======== ====== ================= =======
