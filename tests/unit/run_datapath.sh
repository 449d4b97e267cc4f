#!/usr/bin/env bash
# Canceller, MMSE scale and soft mapper benches

set -u
source "$(dirname "$0")/common.sh"

bench ici_canceller gibli_ici_canceller_tb rtl/gibli_pkg.sv rtl/gibli_ici_canceller.sv tests/unit/gibli_ici_canceller_tb.sv
bench mmse gibli_mmse_tb rtl/gibli_pkg.sv rtl/gibli_reciprocal.sv rtl/gibli_mmse.sv tests/unit/gibli_mmse_tb.sv
bench soft_mapper gibli_soft_mapper_tb rtl/gibli_pkg.sv rtl/gibli_soft_mapper.sv tests/unit/gibli_soft_mapper_tb.sv
finish
