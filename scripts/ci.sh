#!/bin/bash
# Checks of every landing

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one make target and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  if make --no-print-directory "$@" > "build/ci/$name.log" 2>&1; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

step function function
step unit unit
step unit-case unit-case
step synth synth
step synth-ihp synth-ihp
step place place
step equiv equiv-placed
step cts cts
step equiv-cts equiv-cts
step early early
step early-ihp early-ihp
step check-floorplan check-floorplan
step check-floorplan-case check-floorplan-case
step check-congestion check-congestion-place
step check-congestion-case check-congestion-case
step atpg-placed atpg-placed

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
