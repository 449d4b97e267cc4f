#!/usr/bin/env bash
# Memory self-test sequence on the routed netlist

set -u
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  echo "usage: scripts/mbist_sequence.sh [--rtl | --netlist FILE] [--alter SED_SCRIPT]" >&2
  exit 2
}

netlist=$root/build/gibli_eq/final.v
rtl=0
alter=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=1; shift ;;
    --netlist) netlist=${2:-}; shift 2 || usage ;;
    --alter) alter=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done

out=$root/build/verify/mbist_sequence
handoff=${HANDOFF_DIR:-$root/build/gibli_eq/handoff}/gibli_eq.mbist
time_limit=${VERIFY_TIME_LIMIT:-1800}
pdk=${PDK_ROOT:-/opt/pdk}
passed=0
failed=0
[[ $rtl -eq 1 ]] && out=$out/rtl
[[ -n $alter ]] && out=$out/$(basename "$alter" .sed)
mkdir -p "$out"

finish() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

if [[ -z ${NETLIST_SIM:-} ]]; then
  echo "mbist_sequence: NETLIST_SIM is not set, see the make include in tools/"
  failed=$((failed + 1))
  finish
fi

# Write the sequence as the hand-off has it
sequence=$out/gibli_eq.mbist
rm -f "$sequence"
if ! python3 scripts/mbist_sequence.py -o "$sequence"; then
  echo "mbist_sequence: scripts/mbist_sequence.py did not write $sequence"
  failed=$((failed + 1))
  finish
fi
echo "mbist_sequence: $(grep -cv '^#' "$sequence") operations in $sequence"
grep '^# .*takes at most\|^# (' "$sequence" | sed 's/^# /  /'

# Hold the hand-off copy to the same text
if [[ -z $alter && -f $handoff ]]; then
  if cmp -s "$sequence" "$handoff"; then
    echo "mbist_sequence: $handoff is the same sequence"
    passed=$((passed + 1))
  else
    echo "mbist_sequence: $handoff differs from the generator's sequence, run make views"
    failed=$((failed + 1))
  fi
fi

# Alter a copy for the failing case
if [[ -n $alter ]]; then
  echo "mbist_sequence: altering the sequence with $alter"
  sed -f "$alter" "$sequence" > "$out/altered.mbist"
  diff "$sequence" "$out/altered.mbist" | sed -n 's/^\([0-9]*\)c[0-9]*$/\1/p' > "$out/altered_lines.txt"
  if [[ ! -s $out/altered_lines.txt ]] || cmp -s "$sequence" "$out/altered.mbist"; then
    echo "mbist_sequence: $alter changed no line"
    failed=$((failed + 1))
    finish
  fi
  while read -r number; do
    echo "  line $number: $(sed -n "${number}p" "$sequence") -> $(sed -n "${number}p" "$out/altered.mbist")"
  done < "$out/altered_lines.txt"
  mv "$out/altered.mbist" "$sequence"
fi

# List the design: the RTL or the routed netlist
if [[ $rtl -eq 1 ]]; then
  if ! design=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      designs/gibli_eq.json); then
    echo "mbist_sequence: designs/gibli_eq.json does not read"
    failed=$((failed + 1))
    finish
  fi
  mapfile -t design <<< "$design"
  design=("${design[@]/#/$root/}")
  echo "mbist_sequence: RTL of designs/gibli_eq.json"
else
  if [[ ! -f $netlist ]]; then
    echo "mbist_sequence: no routed netlist at $netlist"
    failed=$((failed + 1))
    finish
  fi
  design=("$netlist")
  echo "mbist_sequence: netlist $netlist, written $(date -r "$netlist" '+%Y-%m-%d %H:%M')"
  newer=()
  for source in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
      designs/gibli_eq.json); do
    [[ $source -nt $netlist ]] && newer+=("$source")
  done
  if [[ ${#newer[@]} -gt 0 ]]; then
    echo "mbist_sequence: note that ${#newer[@]} RTL files are newer than the netlist, such as ${newer[0]}"
  fi
fi
kit=$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog
printf '%s\n' "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$root/tb/gibli_bench_pkg.sv" \
  "$root/tb/sky130_sram_model.sv" "${design[@]}" "$root/tests/mbist_sequence_tb.sv" > "$out/files.f"

# Run the sequence
command=${NETLIST_SIM//\{files\}/$out/files.f}
command=${command//\{top\}/mbist_sequence_tb}
echo "mbist_sequence: simulation, log in $out/sequence.log"
start=$SECONDS
timeout "$time_limit" $command "+sequence=$sequence" > "$out/sequence.log" 2>&1
status=$?
grep -E '^mbist_sequence:|^FAIL|^MBIST_SEQUENCE' "$out/sequence.log" | sed 's/^/  /'
grep -m5 -iE 'error' "$out/sequence.log" | grep -v '^FAIL' | sed 's/^/  /'
echo "mbist_sequence: simulation took $((SECONDS - start)) s, exit $status"
if [[ $status -eq 0 ]] && grep -q '^MBIST_SEQUENCE PASS' "$out/sequence.log"; then
  passed=$((passed + 1))
else
  [[ $status -eq 124 ]] && echo "mbist_sequence: simulation timed out after $time_limit s"
  grep -q '^MBIST_SEQUENCE' "$out/sequence.log" || tail -20 "$out/sequence.log" | sed 's/^/  /'
  failed=$((failed + 1))
fi

# Hold the measured time to the header's bound
bound=$(sed -n 's/^# .*takes at most \([0-9,]*\) axi_clk cycles$/\1/p' "$sequence" | tr -d ,)
measured=$(awk '/^TOTAL_CYCLES / {print $2}' "$out/sequence.log")
if [[ -z $bound || -z $measured ]]; then
  echo "mbist_sequence: no total to compare (header ${bound:-missing}, run ${measured:-missing})"
  failed=$((failed + 1))
elif [[ $measured -le $bound ]]; then
  echo "mbist_sequence: $measured axi_clk cycles, within the header's $bound"
  passed=$((passed + 1))
else
  echo "mbist_sequence: $measured axi_clk cycles, over the header's $bound"
  failed=$((failed + 1))
fi
finish
