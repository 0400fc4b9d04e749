Runs
====

One row for each run that decided something. Slack is at SS (setup) and at
the corner named (hold), with 5% OCV and 28 ps of setup uncertainty. Area is
the standard-cell area and the utilization of the core. The record of each
run gives its reports and what it left unchecked.

===== ======== ========================== ======= ======= ============ ========= ===== =================== ========
Run   Level    Stage reached              WNS ps  TNS ps  Hold ps      Overflow  DRC   Area                Commit
===== ======== ========================== ======= ======= ============ ========= ===== =================== ========
r01   tile     trial synthesis, depth 3-5 -63     n/a     n/a          n/a       n/a   12,525 cells at 5   86e579a
r02   tile     placement, scan, depth 5   +22.5   0       +10.4 (SS)   n/a       n/a   1,947 um2, 70.0%    572c7fd
r03   tile     clock tree                 +24.3   0       +4.5 (FF)    n/a       n/a   2,078 um2, 74.7%    92067a4
r03   tile     global route               +5.7    0       +4.8 (FF)    0         n/a   2,078 um2, 74.7%    92067a4
r04   top      placement, tile views      +72.5   0       +4.4 (SS)    n/a       n/a   channels 26%, 33%   92067a4
===== ======== ========================== ======= ======= ============ ========= ===== =================== ========
