#!/usr/bin/env bash
# Scan patterns on the routed netlist

set -u
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  echo "usage: scripts/check_patterns.sh [--netlist FILE] [--atpg DIR] [--flip SCRIPT]" >&2
  exit 2
}

netlist=$root/build/gibli_eq/final.v
atpg=$root/build/atpg
flip_script=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=$(realpath -m "${2:-}"); shift 2 || usage ;;
    --atpg) atpg=$(realpath -m "${2:-}"); shift 2 || usage ;;
    --flip) flip_script=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done

out=$root/build/verify/patterns
patterns=$atpg/gibli_eq.patterns
faults=$atpg/gibli_eq.faults
time_limit=${VERIFY_TIME_LIMIT:-600}
pdk=${PDK_ROOT:-/opt/pdk}
seed=${PATTERN_SEED:-1}
detected_count=100
untestable_count=8
passed=0
failed=0
summary=()

finish() {
  echo "$passed passed, $failed failed"
  if [[ -z $flip_script ]]; then
    {
      printf '%s\n' "${summary[@]}"
      echo "result $passed passed, $failed failed"
    } > "$out/summary.txt"
    echo "check_patterns: summary in $out/summary.txt"
  fi
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

note() {
  echo "check_patterns: $1"
  summary+=("$1")
}

mkdir -p "$out"
if [[ -z ${NETLIST_SIM:-} ]]; then
  echo "check_patterns: NETLIST_SIM is not set, see the make include in tools/"
  failed=$((failed + 1))
  finish
fi
for file in "$netlist" "$patterns" "$faults"; do
  if [[ ! -f $file ]]; then
    echo "check_patterns: $file is missing"
    failed=$((failed + 1))
  fi
done
[[ $failed -eq 0 ]] || finish
note "netlist $netlist"
note "patterns $patterns"
count=$(awk '$1 == "patterns" {print $2; exit}' "$patterns")
if [[ ! $count =~ ^[0-9]+$ || $count -eq 0 ]]; then
  echo "check_patterns: no pattern count in $patterns"
  failed=$((failed + 1))
  finish
fi

# Give each parallel run one processor of its own
# The simulator sizes its thread pool from the processors it may use, so one each keeps the total at THREADS.
jobs=${THREADS:-4}
cpus=$(python3 -c 'import os, sys; print(" ".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' "$jobs")
jobs=$(wc -w <<< "$cpus")
echo "check_patterns: $jobs parallel runs on processors $cpus"

# Share the kit models and the quiet SRAM model
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$out/sram_model.v"

# Count the chains in the netlist for the bench
if ! lengths=$(python3 scripts/pattern_faults.py lengths "$netlist"); then
  echo "check_patterns: the chains of $netlist cannot be traced"
  failed=$((failed + 1))
  finish
fi
echo "check_patterns: chain lengths $lengths"

export NETLIST_SIM root out time_limit pdk lengths cpus netlist

# Run one range of patterns on one netlist in its own folder
run_range() {
  local folder=$1 design=$2 file=$3 first=$4 last=$5 report=$6
  local processors=($cpus)
  local command
  mkdir -p "$folder"
  printf '%s\n' \
    "$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v" \
    "$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$out/sram_model.v" \
    "$design" \
    "$root/tests/scan_patterns_tb.sv" > "$folder/files.f"
  command=${NETLIST_SIM//\{files\}/$folder/files.f}
  command=${command//\{top\}/scan_patterns_tb}
  (cd "$folder" && timeout "$time_limit" taskset -c "${processors[${PATTERN_SLOT:-0}]}" $command \
    +patterns="$file" +first="$first" +last="$last" +report="$report" $lengths > sim.log 2>&1)
  echo "exit $?" > "$folder/result"
  grep -m1 '^SCAN_PATTERNS ' "$folder/sim.log" >> "$folder/result"
}
export -f run_range

# Split the pattern set into one range for each run
ranges() {
  local part
  for ((part = 0; part < jobs; part++)); do
    local first=$((count * part / jobs)) last=$((count * (part + 1) / jobs - 1))
    [[ $last -ge $first ]] && echo "$part $first $last"
  done
}

# Wait for parallel runs, counting the finished ones every 20 s
watch_runs() {
  local pid=$1 total=$2 label=$3
  shift 3
  local ticks=0 finished reported=-1
  while kill -0 "$pid" 2> /dev/null; do
    sleep 1
    ticks=$((ticks + 1))
    if ((ticks % 20 == 0)); then
      finished=$(compgen -G "$1" | wc -l)
      if [[ $finished -ne $reported ]]; then
        echo "check_patterns: $label, $finished of $total runs done after $ticks s" >&2
        reported=$finished
      fi
    fi
  done
  wait "$pid"
}

# Add up the ranges of one run
# Prints patterns, bits, wrong and unknown counts, or fails when a range did not finish.
sum_ranges() {
  local folder=$1
  local part first last fields
  local total_patterns=0 total_bits=0 total_wrong=0 total_unknown=0
  while read -r part first last; do
    fields=($(sed -n 's/^SCAN_PATTERNS \(PASS\|FAIL\) patterns \([0-9]*\) bits \([0-9]*\) wrong \([0-9]*\) unknown \([0-9]*\) .*/\2 \3 \4 \5/p' \
      "$folder/range$part/result" 2> /dev/null))
    if [[ ${#fields[@]} -ne 4 || ${fields[0]} -ne $((last - first + 1)) ]]; then
      echo "check_patterns: patterns $first to $last did not run through, see $folder/range$part/sim.log" >&2
      grep -h -m3 'SCAN_PATTERNS\|FATAL\|error' "$folder/range$part/sim.log" 2> /dev/null | sed 's/^/  /' >&2
      return 1
    fi
    total_patterns=$((total_patterns + fields[0]))
    total_bits=$((total_bits + fields[1]))
    total_wrong=$((total_wrong + fields[2]))
    total_unknown=$((total_unknown + fields[3]))
  done < <(ranges)
  echo "$total_patterns $total_bits $total_wrong $total_unknown"
}

# Run the whole pattern set on one netlist in ranges
run_set() {
  local folder=$1 design=$2 file=$3
  rm -rf "$folder"
  ranges | xargs -P "$jobs" -L 1 --process-slot-var=PATTERN_SLOT \
    bash -c 'run_range "$0/range$3" "$1" "$2" "$4" "$5" 20' "$folder" "$design" "$file" &
  watch_runs $! "$(ranges | wc -l)" "$(basename "$folder") run" "$folder/range*/result"
  sum_ranges "$folder"
}

# Failing case only: one expected bit flipped in a copy
if [[ -n $flip_script ]]; then
  out=$out/$(basename "$flip_script" .py)
  rm -rf "$out"
  mkdir -p "$out"
  cp "$root/build/verify/patterns/sram_model.v" "$out/sram_model.v"
  export out
  echo "check_patterns: flipping one expected bit with $flip_script"
  if ! python3 "$flip_script" "$patterns" "$out/flipped.patterns" > "$out/flipped.txt"; then
    echo "check_patterns: $flip_script did not flip a bit"
    failed=$((failed + 1))
    finish
  fi
  echo "check_patterns: expecting exactly: $(cat "$out/flipped.txt")"

  # Run the flipped pattern alone, since the good run covers the others
  flipped=$(awk '{print $3; exit}' "$out/flipped.txt")
  start=$SECONDS
  run_range "$out/flipped" "$netlist" "$out/flipped.patterns" "$flipped" "$flipped" 100
  grep '^scan_patterns: mismatch ' "$out/flipped/sim.log" | sed 's/^scan_patterns: //' > "$out/mismatches.txt"
  sed 's/^/  /' "$out/mismatches.txt"
  echo "check_patterns: $(cat "$out/flipped/result" | tr '\n' ' ')in $((SECONDS - start)) s"
  if grep -q '^SCAN_PATTERNS PASS patterns 1 ' "$out/flipped/result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  finish
fi

# Good run
echo "check_patterns: good run, $count patterns in $jobs ranges, logs in $out/good"
start=$SECONDS
if totals=($(run_set "$out/good" "$netlist" "$patterns")); then
  grep -h '^scan_patterns: mismatch \|^scan_patterns: pattern .* FAIL$' "$out"/good/range*/sim.log | head -20 | sed 's/^/  /'
  elapsed=$((SECONDS - start))
  if [[ ${totals[0]} -eq $count && ${totals[1]} -gt 0 && ${totals[2]} -eq 0 && ${totals[3]} -eq 0 ]]; then
    note "good run: ${totals[0]} patterns, ${totals[1]} bits compared, every bit matches, $elapsed s"
    passed=$((passed + 1))
  else
    note "good run: ${totals[0]} patterns, ${totals[1]} bits, ${totals[2]} wrong, ${totals[3]} unknown, $elapsed s: FAIL"
    failed=$((failed + 1))
  fi
else
  note "good run: did not finish: FAIL"
  failed=$((failed + 1))
fi

# Failing case of the check itself
echo "check_patterns: failing case, one expected bit flipped"
start=$SECONDS
flip_out=$out/patterns_flip_bit
scripts/check_patterns.sh --netlist "$netlist" --atpg "$atpg" --flip tests/cases/patterns_flip_bit.py \
  > "$out/patterns_flip_bit.log" 2>&1
flip_status=$?
sed 's/^/  /' "$out/patterns_flip_bit.log" | grep -v ' passed, .* failed$'
if [[ $flip_status -ne 0 && -s $flip_out/mismatches.txt ]] && cmp -s "$flip_out/mismatches.txt" "$flip_out/flipped.txt"; then
  note "failing case: the run failed on exactly the flipped bit, $(cat "$flip_out/flipped.txt"), $((SECONDS - start)) s"
  passed=$((passed + 1))
else
  note "failing case: the run did not fail on exactly the flipped bit: FAIL"
  failed=$((failed + 1))
fi

# Draw the fault samples
echo "check_patterns: drawing $detected_count detected and $untestable_count untestable faults, seed $seed"
rm -f "$out/detected.txt" "$out/untestable.txt"
if python3 scripts/pattern_faults.py sample --netlist "$netlist" --faults "$faults" --patterns "$patterns" \
  --seed "$seed" --detected "$detected_count" --untestable "$untestable_count" \
  --out-detected "$out/detected.txt" --out-untestable "$out/untestable.txt" > "$out/sample.log" 2>&1; then
  sed 's/^/  /' "$out/sample.log"
else
  sed 's/^/  /' "$out/sample.log"
  note "fault samples: short of a fault list entry above: FAIL"
  failed=$((failed + 1))
  [[ -s $out/detected.txt && -s $out/untestable.txt ]] || finish
fi

# Run one detected fault on its own pattern
# A shift fault is graded from the first pattern on, so its run starts there too.
run_detected() {
  local id=$1 instance=$2 pin=$3 stuck=$4 pattern=$5 mechanism=$6
  local folder=$out/faults/detected/$id
  local first=$pattern
  [[ $mechanism == shift ]] && first=0
  rm -rf "$folder"
  mkdir -p "$folder"
  if python3 "$root/scripts/pattern_faults.py" inject "$netlist" "$folder/netlist.v" \
    "$instance" "$pin" "$stuck" > "$folder/inject.log" 2>&1; then
    run_range "$folder" "$folder/netlist.v" "$PATTERN_FILE" "$first" "$pattern" 100000
  else
    echo "exit inject" > "$folder/result"
  fi
  rm -f "$folder/netlist.v"
}
export -f run_detected

echo "check_patterns: detected sample, each fault on its own pattern, logs in $out/faults/detected"
start=$SECONDS
rm -rf "$out/faults/detected"
export PATTERN_FILE=$patterns
awk -F'\t' '!/^#/ {print $1, $2, $3, $4, $8, $6}' "$out/detected.txt" \
  | xargs -P "$jobs" -L 1 --process-slot-var=PATTERN_SLOT bash -c 'run_detected "$@"' run_detected &
watch_runs $! "$(grep -vc '^#' "$out/detected.txt")" "detected sample" "$out/faults/detected/*/result"

# Judge each detected fault in sample order
# A clock fault may leave its flip-flops unknown rather than wrong, since they never shift.
rm -f "$out/detected_results.txt.new"
detected_hit=0
detected_missed=0
named_seen=0
named_unseen=""
while IFS=$'\t' read -r id instance pin stuck class mechanism group pattern where faulty cell tags; do
  [[ $id == \#* ]] && continue
  folder=$out/faults/detected/$id
  fields=($(sed -n 's/^SCAN_PATTERNS \(PASS\|FAIL\) patterns [0-9]* bits \([0-9]*\) wrong \([0-9]*\) unknown \([0-9]*\) .*/\2 \3 \4/p' \
    "$folder/result" 2> /dev/null))
  label="fault $id $mechanism $group $cell $instance $pin stuck-at $stuck pattern $pattern"
  if [[ ${#fields[@]} -ne 3 ]]; then
    verdict="did not run ($(head -1 "$folder/result" 2> /dev/null)): FAIL"
    detected_missed=$((detected_missed + 1))
  else
    named="named $where not seen"
    if grep -qxF "scan_patterns: mismatch pattern $pattern $where expected $((1 - faulty)) got $faulty" "$folder/sim.log"; then
      named="named $where seen"
      named_seen=$((named_seen + 1))
    elif [[ $mechanism != clock ]]; then
      named_unseen="$named_unseen $id"
    fi
    if [[ ${fields[1]} -gt 0 || ( $mechanism == clock && ${fields[2]} -gt 0 ) ]]; then
      verdict="${fields[1]} wrong, ${fields[2]} unknown, $named: ok"
      detected_hit=$((detected_hit + 1))
    else
      verdict="${fields[1]} wrong, ${fields[2]} unknown of ${fields[0]} bits: MISSED, the generator or the simulator is wrong"
      detected_missed=$((detected_missed + 1))
    fi
  fi
  echo "  $label [$tags]: $verdict"
  echo "$label [$tags]: $verdict" >> "$out/detected_results.txt.new"
done < "$out/detected.txt"
mv "$out/detected_results.txt.new" "$out/detected_results.txt"
if [[ $detected_missed -gt 0 ]]; then
  echo "check_patterns: these detected faults did not mismatch, so the generator or the simulator is wrong:"
  grep -v ': ok$' "$out/detected_results.txt" | sed 's/^/  /'
fi
tagged() {
  awk -F'\t' -v tag="$1" '!/^#/ && index("," $12 ",", "," tag ",") {n++} END {print n + 0}' "$out/detected.txt"
}
note "detected sample: $((detected_hit + detected_missed)) faults, $detected_hit mismatch, $detected_missed missed, named observation seen for $named_seen, $((SECONDS - start)) s"
[[ -z $named_unseen ]] || note "detected sample: the named observation is not known and wrong in the run alone for faults$named_unseen"
note "detected sample covers: $(awk -F'\t' '!/^#/ {print $6}' "$out/detected.txt" | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}')clock gate enables $(tagged clock_gate_enable), resets $(tagged reset), axi_clk captures $(tagged axi_capture), flip-flop outputs $(tagged flop_output)"
note "detected sample groups: $(awk -F'\t' '!/^#/ {print $7}' "$out/detected.txt" | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}' | sed 's/, $//')"
if [[ $detected_missed -eq 0 && $detected_hit -ge $detected_count ]]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# Run each untestable fault over the whole pattern set
echo "check_patterns: untestable sample, each fault over all $count patterns, logs in $out/faults/untestable"
start=$SECONDS
rm -rf "$out/faults/untestable"
untestable_ids=()
while IFS=$'\t' read -r id instance pin stuck rest; do
  [[ $id == \#* ]] && continue
  mkdir -p "$out/faults/untestable/$id"
  python3 scripts/pattern_faults.py inject "$netlist" "$out/faults/untestable/$id/netlist.v" "$instance" "$pin" "$stuck" \
    > "$out/faults/untestable/$id/inject.log" 2>&1
  untestable_ids+=("$id")
done < "$out/untestable.txt"
for id in "${untestable_ids[@]}"; do
  ranges | sed "s/^/$id /"
done | xargs -P "$jobs" -L 1 --process-slot-var=PATTERN_SLOT \
  bash -c 'run_range "$out/faults/untestable/$0/range$1" "$out/faults/untestable/$0/netlist.v" "$PATTERN_FILE" "$2" "$3" 20' &
watch_runs $! $((${#untestable_ids[@]} * $(ranges | wc -l))) "untestable sample" "$out/faults/untestable/*/range*/result"
untestable_clean=0
untestable_bad=0
while IFS=$'\t' read -r id instance pin stuck class mechanism group rest; do
  [[ $id == \#* ]] && continue
  folder=$out/faults/untestable/$id
  label="fault $id $class $group $instance $pin stuck-at $stuck"
  if ! grep -q ' stuck at ' "$folder/inject.log"; then
    verdict="not injected: FAIL"
    untestable_bad=$((untestable_bad + 1))
  elif ! totals=($(sum_ranges "$folder")); then
    verdict="did not run through: FAIL"
    untestable_bad=$((untestable_bad + 1))
  elif [[ ${totals[2]} -eq 0 && ${totals[3]} -eq 0 ]]; then
    verdict="${totals[0]} patterns, ${totals[1]} bits, no mismatch: ok"
    untestable_clean=$((untestable_clean + 1))
  else
    verdict="${totals[2]} wrong, ${totals[3]} unknown: MISMATCH, the fault is testable"
    untestable_bad=$((untestable_bad + 1))
    grep -h '^scan_patterns: mismatch ' "$folder"/range*/sim.log | head -3 | sed 's/^/    /'
  fi
  echo "  $label: $verdict"
  rm -f "$folder/netlist.v"
done < "$out/untestable.txt"
note "untestable sample: $((untestable_clean + untestable_bad)) faults ($(awk -F'\t' '!/^#/ {print $5}' "$out/untestable.txt" | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}' | sed 's/, $//')), $untestable_clean without a mismatch, $untestable_bad failed, $((SECONDS - start)) s"
if [[ $untestable_bad -eq 0 && $untestable_clean -ge $untestable_count ]]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
finish
