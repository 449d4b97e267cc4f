#!/usr/bin/env bash
# Memory self-test bench with injected faults

set -u

usage() {
  echo "usage: tests/unit/run_mbist.sh [--cases CASE_FILE]" >&2
  exit 2
}

cases=$(dirname "$0")/gibli_mbist_cases.txt
named=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --cases) cases=${2:-}; named=$cases; shift 2 || usage ;;
    *) usage ;;
  esac
done
[[ -f $cases ]] || usage
cases=$(cd "$(dirname "$cases")" && pwd)/$(basename "$cases")

UNIT_OUT=${UNIT_OUT:-$(cd "$(dirname "$0")/../.." && pwd)/build/unit_mbist}
source "$(dirname "$0")/common.sh"

# Put a named case file's run in a folder of its own
if [[ -n $named ]]; then
  out=$out/$(basename "$cases" .txt)
  rm -rf "$out"
  mkdir -p "$out"
fi

# Take the design's files from its description, with the faulty macro model
if ! design_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/gibli_eq.json); then
  echo "unit: designs/gibli_eq.json does not read"
  failed=$((failed + 1))
  finish
fi
mapfile -t design_files <<< "$design_files"
cell_models=("${sky130_models[@]:1}")

echo "unit: $(grep -cv '^\s*\(#\|$\)' "$cases") fault lines in $cases"
bench mbist gibli_mbist_tb tb/gibli_bench_pkg.sv tests/unit/gibli_mbist_fault_pkg.sv tests/unit/faulty_sram_model.sv \
  "${cell_models[@]}" "${design_files[@]}" tests/unit/gibli_mbist_tb.sv "+cases=$cases"
finish
