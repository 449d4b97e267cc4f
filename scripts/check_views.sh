#!/usr/bin/env bash
# Hand-off view check

set -u
cd "$(dirname "$0")/.."

handoff=${HANDOFF_DIR:-build/gibli_eq/handoff}
check_dir=${CHECK_DIR:-build/views/check}
passed=0
failed=0
mkdir -p "$check_dir"

finish() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

# Both tools come from the make include in tools/
for name in PNR OPENROAD; do
  if [[ -z ${!name:-} ]]; then
    echo "check_views: $name is not set, run this check through make check-views"
    failed=$((failed + 1))
  fi
done
[[ $failed -eq 0 ]] || finish
if [[ ! -f $handoff/SHA256SUMS ]]; then
  echo "check_views: $handoff holds no finished views, run make views"
  failed=$((failed + 1))
  finish
fi

# Count the results of one step's log
# A step that stops before its last line counts as a failure. Only the first
# 50 detail lines are shown, because a wrong chain description can differ at
# thousands of positions.
count() {
  local step=$1 log=$2
  awk -v file="$log" '
    /^check_views: (PASS|FAIL)/ { print }
    /^check_views:  / && ++details <= 50 { print }
    END { if (details > 50) printf "check_views:   %d more lines in %s\n", details - 50, file }' "$log"
  passed=$((passed + $(grep -c '^check_views: PASS' "$log")))
  failed=$((failed + $(grep -c '^check_views: FAIL' "$log")))
  if ! grep -q "^check_views: $(echo "$step" | cut -d_ -f1) done$" "$log"; then
    echo "check_views: FAIL $step did not finish, last lines of $log:"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Run one session of the check script
run() {
  local step=$1 tool=$2
  shift 2
  local log=$check_dir/$step.log
  echo "check_views: $step, log in $log"
  env "$@" HANDOFF_DIR="$handoff" CHECK_DIR="$check_dir" $tool scripts/check_views.tcl > "$log" 2>&1
  count "$step" "$log"
}

# Compare the abstract's pins with the routed DEF
run pins "$PNR" CHECK_STEP=pins

# Trace the scan chains of the routed netlist against their description
log=$check_dir/chains.log
echo "check_views: chains, log in $log"
python3 scripts/check_chains.py "${BUILD_DIR:-build/gibli_eq}/final.v" "$handoff/gibli_eq.chains" > "$log" 2>&1
count chains "$log"

# Time the routed netlist with the hand-off SDC alone
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  run "flat_func_$corner" "$OPENROAD" CHECK_STEP=flat CHECK_MODE=func CHECK_CORNER=$corner
done
for corner in ss_100C_1v60 ff_n40C_1v95; do
  run "flat_shift_$corner" "$OPENROAD" CHECK_STEP=flat CHECK_MODE=shift CHECK_CORNER=$corner
done

# Time each model with the port budgets of the flat run
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  run "model_$corner" "$OPENROAD" CHECK_STEP=model CHECK_CORNER=$corner
done

finish
