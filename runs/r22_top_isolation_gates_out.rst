Top with the isolation gates out of the channels and registers by distance from the stubs
=========================================================================================

Trial r22 took r21's floor plan (the straps at every rail end) and changed
the hub registers' placement as run r20 called for: the trunks' isolation
gates and their buffers go from group 1's row channels into its stubs, the
registers whose pins lie farthest from the stubs take the channel first up
to 50% of the fence's channel part, the rest stand at the stub mouths as
near their pins as the stubs allow, and group 3's registers go under the
nearer of their two pins. It was judged at global route, then routed in
detail.

============================== ================= ===================
Figure                         r20               r22
============================== ================= ===================
Isolation gates moved out      none              1,025 cells
Registers under pins, stubs    3,897, 1,656      5,025, 528
Upper, lower channel fill (pl) 57.7%, 49.6%      57.0%, 49.1%
Port registers from the mean   not reported      21.8 ps (placement)
Hold buffers at the tree       1,287             699
Global route, before repair    -172.3, -69.9 ps  -14.0, -15.8 ps
Global route, after repair     +15.0, -14.5 ps   +78.8, +8.3 ps
Cells added at global route    2,703             1,491
M7, M6 use at global route     41.6%, 33.6%      33.4%, 31.7%
Detailed route violations      5,122 after 3     76 when stopped
                               rounds, 376 left
============================== ================= ===================

A first try with a cap of 52% read 58.7% in the upper channel at the floor
plan check, over the 58%, because the enable tree and the repairs add their
buffers after the count; the cap is 50%.

The detailed route was stopped at 76 violations, still falling, to free
the machine for run r23, which adds only the M6 straps beside the tile
rows' edges to this placement.
