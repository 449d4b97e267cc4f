# Unit bench helpers

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=${UNIT_OUT:-$root/build/unit}
pdk=${PDK_ROOT:-/opt/pdk}
time_limit=${UNIT_TIME_LIMIT:-600}
passed=0
failed=0
mkdir -p "$out"
cd "$root"

# Print the count and end with the verdict
finish() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

# Take the run command from the make include of the house tools
if [[ -z ${SIM_UNIT:-} ]]; then
  echo "unit: SIM_UNIT is not set, run the benches through make (see tools/)"
  failed=1
  finish
fi

# Quiet copy of the SRAM model, which logs every access otherwise
sram_model=$out/sram_model.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$sram_model"

sky130_models=(
  "$sram_model"
  "$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v"
  "$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
)
ihp_models=(
  "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# Simulate one bench: NAME TOP FILE... [+PLUSARG...], log in $out/NAME.log
# Sets status to the run's exit, 124 after the time limit.
simulate() {
  local name=$1
  local top=$2
  shift 2
  local files=()
  local plusargs=()
  local arg
  for arg in "$@"; do
    if [[ $arg == +* ]]; then
      plusargs+=("$arg")
    else
      files+=("$arg")
    fi
  done
  printf '%s\n' "${files[@]}" > "$out/$name.f"
  local command=${SIM_UNIT//\{files\}/$out/$name.f}
  command=${command//\{top\}/$top}
  local start=$SECONDS
  echo "unit: running $name${plusargs[*]:+ ${plusargs[*]}}"
  timeout "$time_limit" $command "${plusargs[@]}" > "$out/$name.log" 2>&1
  status=$?
  grep -vi "warning" "$out/$name.log" | awk '/^FAIL/ && ++fails > 20 { next } { print "  " $0 }'
  if [[ $status -eq 124 ]]; then
    echo "unit: $name ran out of its $time_limit s"
  fi
  echo "unit: $name took $((SECONDS - start)) s, exit $status"
}

# Simulate one bench and count it by its exit and closing line
bench() {
  local name=$1
  simulate "$@"
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/$name.log" | tail -1)
  if [[ $status -eq 0 && $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed ]]; then
    passed=$((passed + 1))
  else
    echo "unit: $name FAILED, see $out/$name.log"
    failed=$((failed + 1))
  fi
}
