#!/bin/bash
# Runs every check of a landing in turn and counts them.
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

signoff_step() {
  local log=build/ci/$1.log
  shift
  mkdir -p build/ci
  signoff run "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)|^ +fail|^ +note' "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# MODEL AND DOCUMENTS
step model python3 -m pytest -q model
step spare-scripts python3 -m pytest -q tests/spare
step documents bash -c 'for file in doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning "$file" /dev/null || exit 1; done'

# FUNCTION
step tile-function signoff_step tile-function signoff/jec_tile.toml --only lock,design,bench,coverage,mutants
step top-function signoff_step top-function signoff/jec_top.toml --only lock,design,bench,coverage,mutants

# RELEASE 1.1
# The patched copy, its model, and the ECO tile's function from the patched
# RTL and bench
step patched-sources make eco-source
step patched-model python3 -m pytest -q build/eco/source/model
step tile-function-1.1 signoff_step tile-function-1.1 signoff/jec_tile_1_1.toml --only lock,design,bench

# RELEASE 1.3
# The copy with the top's patch, and the 1.3 top's function from the patched
# RTL and bench
step patched-sources-1.3 make release-source
step top-function-1.3 signoff_step top-function-1.3 signoff/jec_top_1_3.toml --only lock,design,bench

# RELEASE 1.4
# The copy with the top's second patch, the 1.4 top's function from its RTL
# and bench, and the bench's power-up load, which must fail on the 1.3 RTL
step patched-sources-1.4 make release-1-4-source
step top-function-1.4 signoff_step top-function-1.4 signoff/jec_top_1_4.toml --only lock,design,bench
step power-up-load-1.3 make release-1-4-load-on-1-3

# THE TILE'S GATED CLOCKS AND EQUIVALENT CONTROL VARIANTS
step tile-gating make check-gating
step tile-survivors make check-survivors
step tile-proofs make check-proofs

# TILE FLOW TO PLACEMENT
step tile-flow make tile-place tile-check
step tile-equivalence make tile-equiv
step tile-early signoff_step tile-early signoff/jec_tile.toml --early build/jec_tile/place/placed.def

# TOP FLOW TO PLACEMENT
step top-flow make tile-views tile-gds top-place
step top-early signoff_step top-early signoff/jec_top.toml --early build/jec_top/place/placed.def

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
