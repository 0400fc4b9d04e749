#!/bin/bash
# Builds release 1.0's databases, applies the tile's ECO, and runs the sign-off
# command on both 1.1 configurations, then flat timing, the ECO tile's proofs
# and the own checks. Fails if any of them fails.
set -uo pipefail

mkdir -p build/signoff_logs
failures=()

run() {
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

# RELEASE 1.0
# Its layouts and views, which must come out with the recorded checksums
run layouts-1.0 make tile-gds tile-views top-gds
run views-1.0 make top-views
run release-1.0 make eco-release-1-0
if [ ${#failures[@]} -ne 0 ]; then
  echo "release 1.0 did not rebuild, nothing to change"
  exit 1
fi

# ECO
run eco make eco-tile eco-tile-gds eco-tile-views eco-top-gds eco-top-views
if [ ${#failures[@]} -ne 0 ]; then
  echo "the ECO failed, nothing to sign off"
  exit 1
fi

# SIGN-OFF COMMAND
# One whole run at a time. Only SIGNOFF PASS counts.
for level in jec_tile_1_1 jec_top_1_1; do
  run "$level" signoff run "signoff/$level.toml"
  tail -1 "build/signoff_logs/$level.log" | grep -q '^SIGNOFF PASS' || failures+=("$level verdict")
done

# OWN CHECKS
run flat-timing-1.1 make eco-top-flat
run tile-equivalence-1.1 make eco-tile-equiv
run bench-on-release-1.0 make eco-bench-on-1-0
run own-checks-1.1 make eco-checks

echo "failed: ${failures[*]:-none}"
[ ${#failures[@]} -eq 0 ]
