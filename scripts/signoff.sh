#!/bin/bash
# Full build and sign-off from a clean checkout

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_run
passed=0
failed=0

# Run one make target and count it
step() {
  local name=$1
  shift
  echo "signoff: $name"
  if make --no-print-directory "$@" > "build/signoff_run/$name.log" 2>&1; then
    echo "signoff: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff: $name FAILED, last lines of build/signoff_run/$name.log:"
    tail -25 "build/signoff_run/$name.log"
    failed=$((failed + 1))
  fi
}

# Build the layout to GDS, the routed fix stage included
step layout eco finish
step equiv-final equiv-final
step synth-ihp synth-ihp

# See the mask comparison of metal-only changes fail on an added li1 box
step check-masks-case check-masks-case

# Run the sign-off command on both levels
step power-sources check-power-sources
step power-sources-case check-power-sources-case
step signoff-sky130 signoff-sky130
step signoff-ihp function-ihp

# Generate the scan patterns and prove them on the routed netlist
step atpg atpg
step atpg-case atpg-case
step check-patterns check-patterns
step check-patterns-case check-patterns-case
step prove-untestable prove-untestable
step prove-untestable-case prove-untestable-case

# Write the hand-off views of the signed-off layout and check them
step views views
step check-views check-views
step check-views-case check-views-case

# Run the project's own checks
step check-floorplan check-floorplan
step check-floorplan-case check-floorplan-case
step check-congestion check-congestion
step check-congestion-case check-congestion-case
step clock-report clock-report
step clock-report-case clock-report-case
step register-slack register-slack
step repair-account repair-account
step repair-account-case repair-account-case
step power-split power-split
step power-split-case power-split-case
step four-state four-state
step four-state-case four-state-case
step scan-shift scan-shift
step scan-shift-case scan-shift-case
step ihp-bench ihp-bench
step trace-compare trace-compare
step trace-compare-case trace-compare-case
step equiv-final-case equiv-final-case
step mbist-sequence mbist-sequence
step mbist-sequence-case mbist-sequence-case

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
