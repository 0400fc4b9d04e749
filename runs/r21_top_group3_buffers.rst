Top with group 3's output buffers kept beside the pins (trial)
==============================================================

This trial was run from the working tree after r20. Group 3's registers
drive the same pin of the tiles in two columns, and in r20 all 795 of them
stood in one 46 um stretch of the lower channel, between the two pins. This
trial kept the placer's output buffers of group 3 beside the two columns'
pins instead.

========================== ================ ================
Figure                     r20              r21
========================== ================ ================
Global route overflow      0 gcells         6 gcells
Setup after repair (gr)    +15.0 ps         -39.3 ps
Hold after repair (gr, FF) -14.5 ps         -17.1 ps
========================== ================ ================

The overflow lay beside group 3, at x = 270 to 288 um. With overflow and a
setup miss at global route, the run was stopped there. The next run (r22)
moved the isolation gates to the stubs and placed group 3's registers under
the nearer pin instead.

The global-route stage's log reads:

::

  Timing: before repair, worst setup -127.8 ps, worst hold -20.7 ps
  Timing: worst setup -39.3 ps, total negative slack -99.9 ps, worst hold -17.1 ps
  Route: overflow left

Not run: detailed route, extraction and the sign-off command.
