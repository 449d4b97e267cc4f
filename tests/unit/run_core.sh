#!/usr/bin/env bash
# Core flow bench for one or more values of Q (default: the package's own)

set -u
source "$(dirname "$0")/common.sh"

sources=(
  rtl/kit/sky130/gibli_sram_sp.sv
  rtl/kit/sky130/gibli_sram_dp.sv
  rtl/kit/sky130/gibli_clock_gate.sv
  rtl/kit/sky130/gibli_reset_mux.sv
  "${sky130_models[@]}"
  rtl/gibli_sync.sv
  rtl/gibli_reset_sync.sv
  rtl/gibli_axi_regs.sv
  rtl/gibli_soft_mapper.sv
  rtl/gibli_reciprocal.sv
  rtl/gibli_mmse.sv
  rtl/gibli_ici_canceller.sv
  rtl/gibli_mbist_compare.sv
  rtl/gibli_loader.sv
  rtl/gibli_bank_store.sv
  rtl/gibli_prior_store.sv
  rtl/gibli_out_fifo.sv
  rtl/gibli_mbist.sv
  rtl/gibli_sequencer.sv
  rtl/gibli_eq.sv
  tests/unit/gibli_core_tb.sv
)

default_q=$(sed -n 's/.*localparam int Q = \([0-9]\);.*/\1/p' rtl/gibli_pkg.sv)
for q in "${@:-$default_q}"; do
  # Run against a package with this Q
  sed "s/localparam int Q = [0-9];/localparam int Q = $q;/" rtl/gibli_pkg.sv > "$out/gibli_pkg_q$q.sv"
  bench "core_q$q" gibli_core_tb "$out/gibli_pkg_q$q.sv" "${sources[@]}"
done
finish
