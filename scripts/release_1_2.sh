#!/bin/bash
# Builds release 1.0's and 1.1's databases, adds the spare cells at both
# levels, and runs the sign-off command on both 1.2 configurations, then flat
# timing, the proofs and the own checks. Fails if any of them fails.
set -uo pipefail

mkdir -p build/signoff_logs
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@" > "build/signoff_logs/$name.log" 2>&1
  local status=$?
  tail -3 "build/signoff_logs/$name.log"
  if [ $status -ne 0 ]; then
    failures+=("$name")
  fi
}

stop_on_failure() {
  if [ ${#failures[@]} -ne 0 ]; then
    echo "$1"
    echo "failed: ${failures[*]}"
    exit 1
  fi
}

# RELEASES 1.0 AND 1.1
# Their databases must come out with the recorded checksums.
step layouts-1.0 make tile-gds tile-views top-gds
step views-1.0 make top-views
step release-1.0 make eco-release-1-0
stop_on_failure "release 1.0 did not rebuild"
step layouts-1.1 make eco-tile eco-tile-gds eco-tile-views eco-top-gds
step release-1.1 make spare-release-1-1
stop_on_failure "release 1.1 did not rebuild"

# SPARES
step spares make spare-tile spare-tile-views spare-top spare-top-gds spare-top-views
stop_on_failure "the spare stages failed, nothing to sign off"

# SIGN-OFF COMMAND
# One whole run at a time. Only SIGNOFF PASS counts.
for level in jec_tile_1_2 jec_top_1_2; do
  step "$level" signoff run "signoff/$level.toml"
  tail -1 "build/signoff_logs/$level.log" | grep -q '^SIGNOFF PASS' || failures+=("$level verdict")
done

# OWN CHECKS
step flat-timing-1.2 make spare-top-flat
step tile-equivalence-1.2 make spare-tile-equiv
step own-checks-1.2 make spare-checks

echo "failed: ${failures[*]:-none}"
[ ${#failures[@]} -eq 0 ]
