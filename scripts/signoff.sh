#!/bin/bash
# Builds every level to GDS, then runs the sign-off command on each and the
# project's own checks, and fails if any of them fails.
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

# LAYOUTS
# The hand-off views need the top's extracted wires, which extraction refuses
# while the layout has shorts. Sign-off still judges the GDS that was built,
# so a missing view fails the run but does not stop it.
run layouts make tile-gds tile-views top-gds
if [ ${#failures[@]} -ne 0 ]; then
  echo "layouts failed, nothing to sign off"
  exit 1
fi
run views make top-views

# SIGN-OFF COMMAND
# One whole run at a time, since each takes most of the machine's memory.
# Only SIGNOFF PASS counts, so OPEN fails here although it exits with 0.
for level in jec_tile jec_top; do
  run "$level" signoff run "signoff/$level.toml"
  tail -1 "build/signoff_logs/$level.log" | grep -q '^SIGNOFF PASS' || failures+=("$level verdict")
done

# OWN CHECKS
run flat-timing make top-flat
run tile-equivalence make tile-equiv-routed
run own-checks make checks

echo "failed: ${failures[*]:-none}"
[ ${#failures[@]} -eq 0 ]
