Trunks and candidate bus split in the west band
===============================================

At depth 4 the top's global route still overflowed by 275 gcells (r06), all
of it where the middle channel meets the column channel east of group 1
(x 159 to 172 um, y 110 to 120 um). Tracing every net that crosses the middle
of the die back through its buffers to the register that drives it gave:

======================================= ===========
Source of the nets crossing y = 114-126 Nets
======================================= ===========
stream register, leaf delay bits        294
stream register, SRAM output word       239
input register, candidate energies      235
input register, other candidate fields  42
lower half hubs, results to the output  50
other                                   about 300
======================================= ===========

One stream register fed both trunks and one input register fed all seven
half hubs. Each trunk's isolation gates sit in the fence of group 1's half
hub, whose stubs reach the middle channel, so the placer pulled the gates of
both trunks toward each other there, and the buffering of the 496 stream bits
and the candidate bus branched up and down through that junction.

The fix is in the RTL. The SRAM output register and the leaf delay register
are built once for each trunk, and the input register holds the candidate
data once for each row channel. Every net of a copy then has its loads in one
half of the die, and the two copies split in the west band, which has room.
Synthesis keeps both copies (8,696 flops in all, 790 more).

=================================== ============ ============
Figure                              Before       After
=================================== ============ ============
Placed setup slack at SS            +63.3 ps     +104.3 ps
Global route overflow (no tree)     275 gcells   1 gcell (M2)
Global route setup slack at SS      -113.4 ps    -80.1 ps
=================================== ============ ============

The one gcell left lies on M2 at the west end of the upper channel. The
global route of the real flow comes after the clock tree, and its figures are
in the records that follow. The worst path at global route runs from the
lower trunk's isolation enable to group 3's half hub, about 200 um away,
behind a NOR2 that drives 37 fF with a 240 ps slew: the repair at global route
is meant for it.

Not checked here: detailed routing, and the power of the second copies
(about 790 flops that toggle with the stream and the candidates).
