#!/usr/bin/env bash
# Register slave, synchronizer and kit wrapper benches

set -u

usage() {
  echo "usage: tests/unit/run_regs.sh [--alter SED_SCRIPT]" >&2
  exit 2
}

alter=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --alter) alter=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done
[[ -z $alter || -f $alter ]] || usage
[[ -z $alter ]] || alter=$(cd "$(dirname "$alter")" && pwd)/$(basename "$alter")

source "$(dirname "$0")/common.sh"

regs_files=(rtl/gibli_pkg.sv rtl/gibli_sync.sv rtl/kit/sky130/gibli_reset_mux.sv rtl/gibli_reset_sync.sv)

# Run the register bench alone against an altered copy of the slave
if [[ -n $alter ]]; then
  out=$out/$(basename "$alter" .sed)
  rm -rf "$out"
  mkdir -p "$out"
  if ! sed -f "$alter" rtl/gibli_axi_regs.sv > "$out/gibli_axi_regs.sv"; then
    echo "unit: $alter does not run"
    failed=$((failed + 1))
    finish
  fi
  if cmp -s rtl/gibli_axi_regs.sv "$out/gibli_axi_regs.sv"; then
    echo "unit: $alter changed nothing in the register slave"
    failed=$((failed + 1))
    finish
  fi
  echo "unit: $alter on a copy of the register slave:"
  diff rtl/gibli_axi_regs.sv "$out/gibli_axi_regs.sv" | sed 's/^/  /'
  bench axi_regs gibli_axi_regs_tb "${regs_files[@]}" "$out/gibli_axi_regs.sv" "${sky130_models[@]}" \
    tests/unit/gibli_axi_regs_tb.sv
  finish
fi

bench reset_sync gibli_reset_sync_tb rtl/gibli_sync.sv rtl/kit/sky130/gibli_reset_mux.sv rtl/gibli_reset_sync.sv \
  "${sky130_models[@]}" tests/unit/gibli_reset_sync_tb.sv
bench axi_regs gibli_axi_regs_tb "${regs_files[@]}" rtl/gibli_axi_regs.sv "${sky130_models[@]}" \
  tests/unit/gibli_axi_regs_tb.sv

# Run each kit from the same bench and compare their read traces
declare -A signatures
for kit in sky130 ihp; do
  if [[ $kit == sky130 ]]; then
    models=("${sky130_models[@]}")
  else
    models=("${ihp_models[@]}")
  fi
  kit_files=(rtl/kit/$kit/gibli_sram_sp.sv rtl/kit/$kit/gibli_sram_dp.sv rtl/kit/$kit/gibli_clock_gate.sv
    "${models[@]}" tests/unit/gibli_kit_tb.sv)
  bench "kit_$kit" gibli_kit_tb "${kit_files[@]}"
  signatures[$kit]=$(grep -o "signature [0-9a-f]*" "$out/kit_$kit.log" | awk '{print $2}')

  # Expect a same-word read and write to trip the wrapper assertion, which ends the run
  simulate "kit_${kit}_collide" gibli_kit_tb "${kit_files[@]}" +collide
  if [[ $status -ne 0 && $status -ne 124 ]] && grep -q "read and written in one cycle" "$out/kit_${kit}_collide.log" \
      && ! grep -q "collision was not flagged" "$out/kit_${kit}_collide.log"; then
    echo "unit: the assertion fired on the collision"
    passed=$((passed + 1))
  else
    echo "unit: the assertion did not fire on the collision, see $out/kit_${kit}_collide.log"
    failed=$((failed + 1))
  fi
done

echo "unit: read trace signatures sky130 ${signatures[sky130]:-none}, ihp ${signatures[ihp]:-none}"
if [[ -n ${signatures[sky130]:-} && ${signatures[sky130]} == "${signatures[ihp]:-}" ]]; then
  passed=$((passed + 1))
else
  echo "unit: the kits differ"
  failed=$((failed + 1))
fi
finish
