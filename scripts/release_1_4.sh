#!/bin/bash
# Builds releases 1.0 to 1.3, applies release 1.4's ECO to the 1.3 top, and
# runs the sign-off command on the 1.2 tile and the 1.4 top, then flat timing
# and the own checks. Fails if any of them fails.
set -uo pipefail
source scripts/steps.sh

# RELEASES 1.0 TO 1.3
# Their databases must come out with the recorded checksums.
step layouts-1.0 make tile-gds tile-views top-gds
step views-1.0 make top-views
step release-1.0 make eco-release-1-0
stop_on_failure "release 1.0 did not rebuild"
step layouts-1.1 make eco-tile eco-tile-gds eco-tile-views eco-top-gds
step release-1.1 make spare-release-1-1
stop_on_failure "release 1.1 did not rebuild"
step layouts-1.2 make spare-tile spare-tile-views spare-top spare-top-gds
step release-1.2 make release-1-2-checksums
stop_on_failure "release 1.2 did not rebuild"
step layouts-1.3 make release-top
step release-1.3 make release-1-3-checksums
stop_on_failure "release 1.3 did not rebuild"

# ECO
step eco-1.4 make release-1-4-top release-1-4-top-gds release-1-4-top-views
stop_on_failure "the ECO stage failed, nothing to sign off"

# SIGN-OFF COMMAND
# One whole run at a time. Only SIGNOFF PASS counts. The 1.4 top takes the
# 1.2 tile, whose run the top's levels check reads.
for level in jec_tile_1_2 jec_top_1_4; do
  step "$level" signoff run "signoff/$level.toml"
  tail -1 "build/signoff_logs/$level.log" | grep -q '^SIGNOFF PASS' || failures+=("$level verdict")
done

# OWN CHECKS
step flat-timing-1.4 make release-1-4-top-flat
step tile-equivalence-1.2 make spare-tile-equiv
step own-checks-1.4 make release-1-4-checks
step sram-writes-1.4 make release-1-4-commit-write release-commit-write-on-1-2
step power-up-load-1.3 make release-1-4-load-on-1-3

echo "failed: ${failures[*]:-none}"
[ ${#failures[@]} -eq 0 ]
