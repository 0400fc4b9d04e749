#!/bin/bash
# Step runner of the release scripts: each step's log goes to
# build/signoff_logs, and a failed step is counted without stopping the run.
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
