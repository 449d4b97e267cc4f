# Metal-only change on the spare cells of a released base
#
# A late change goes in as patches to the RTL and bench in eco/, a change
# table in flow/metal_eco.tcl and the base's checksums in eco/base.sha256
# (specification, section Spare cells and metal-only changes). The change
# of release 1.4 has since moved into the RTL, so no patch is pending and
# make signoff runs none of these targets except the mask check's own test.
# The change table in flow/metal_eco.tcl is release 1.4's on the release
# 1.3 base, kept as the worked example, and eco/base.sha256 holds the
# current release's base, to which the next change is pointed.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH_FILES := tb/gibli_bench_pkg.sv tb/sky130_sram_model.sv tb/gibli_eq_tb.sv model/gibli_model_pkg.sv

# Copy the frozen RTL, bench and model, and apply the change to the copy
$(ECO_SRC)/applied: $(ECO_PATCHES) $(GIBLI_FILES) $(GIBLI_IHP_FILES) $(ECO_BENCH_FILES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src

# Record the released base
# Run once on the build of a release: the ECO stage stops on any base that
# differs from these checksums.
ECO_BASE_RELEASE ?= 2.1

eco-base-sums: $(LAYOUT_DIR)/eco.odb
	@(echo "# SHA-256 of the release $(ECO_BASE_RELEASE) base, written by make eco-base-sums"; \
		cd $(LAYOUT_DIR) && sha256sum final.def final.gds) > eco/base.sha256
	@cat eco/base.sha256

# Lay the change onto the spare cells of the base
ECO_DIR := build/gibli_eq_eco
ECO_LOGS := $(ECO_DIR)/logs

$(ECO_DIR)/metal_eco.odb: flow/metal_eco.tcl flow/detours.tcl flow/finish.tcl flow/stream.py $(LAYOUT_COMMON) \
		eco/base.sha256 $(LAYOUT_DIR)/eco.odb
	@mkdir -p $(ECO_LOGS)
	@echo "layout: metal_eco, log in $(ECO_LOGS)/metal_eco.log"
	@BUILD_DIR=$(ECO_DIR) $(PNR) flow/metal_eco.tcl > $(ECO_LOGS)/metal_eco.log 2>&1 \
		|| (rm -f $@; tail -30 $(ECO_LOGS)/metal_eco.log; exit 1)
	@grep -h '^Base \|^Spare cells used\|^Nets routed\|^Antenna violations\|^worst slack\|^tns' $(ECO_LOGS)/metal_eco.log
	@echo "layout: final views of metal_eco, log in $(ECO_LOGS)/finish.log"
	@BUILD_DIR=$(ECO_DIR) FINAL_FROM=metal_eco SRAM_LEF=$(LAYOUT_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		$(PNR) flow/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 \
		|| (rm -f $@; tail -30 $(ECO_LOGS)/finish.log; exit 1)
	@grep -h '^stream:\|^Final views' $(ECO_LOGS)/finish.log

metal-eco: $(ECO_DIR)/metal_eco.odb

# Compare the masks of the two releases
MASK_CASE_DIR := build/eco/masks_li1

check-masks: $(ECO_DIR)/metal_eco.odb
	@set -o pipefail; $(PYTHON_EXE) scripts/compare_masks.py $(LAYOUT_DIR)/final.gds $(ECO_DIR)/final.gds | tee $(ECO_DIR)/masks.txt

# See it fail on a copy of the base with one li1 box added
check-masks-case: $(LAYOUT_DIR)/eco.odb
	@mkdir -p $(MASK_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/mask_shape_added.py $(LAYOUT_DIR)/final.gds $(MASK_CASE_DIR)/final.gds 67 20
	@if $(PYTHON_EXE) scripts/compare_masks.py $(LAYOUT_DIR)/final.gds $(MASK_CASE_DIR)/final.gds \
		> $(MASK_CASE_DIR)/compare.txt 2>&1; then echo "the mask check passed an added li1 box"; exit 1; fi
	@grep 'FAIL' $(MASK_CASE_DIR)/compare.txt
	@grep -q '^differs 67/20 li1' $(MASK_CASE_DIR)/compare.txt
	@echo "masks: the check failed as it must"

.PHONY: eco-base-sums metal-eco check-masks check-masks-case

# Run the changed bench on the changed IHP reference, and compare its
# workload trace with the changed sky130 netlist's
ECO_IHP_NETLIST := build/gibli_eq_eco_ihp/synth/gibli_eq.v
ECO_TRACE_ENV = TRACE_SOURCES=$(ECO_SRC) TRACE_DESIGN=designs/gibli_eq_eco.json

ihp-bench-eco: $(ECO_IHP_NETLIST) $(ECO_SRC)/applied
	@$(ECO_TRACE_ENV) TRACE_OUT=build/verify/trace_eco scripts/trace_compare.sh --bench $(ECO_IHP_NETLIST)

trace-compare-eco: $(ECO_IHP_NETLIST) $(ECO_DIR)/metal_eco.odb $(ECO_SRC)/applied
	@$(ECO_TRACE_ENV) TRACE_OUT=build/verify/trace_eco scripts/trace_compare.sh $(ECO_IHP_NETLIST) $(ECO_DIR)/final.v

.PHONY: ihp-bench-eco trace-compare-eco

# Generate the scan patterns of the changed netlist
ECO_ATPG_DIR := build/atpg_eco

atpg-eco: $(ECO_DIR)/metal_eco.odb
	@$(MAKE) --no-print-directory atpg ATPG_DIR=$(ECO_ATPG_DIR) ATPG_NETLIST=$(ECO_DIR)/final.v \
		ATPG_LAYOUT=$(ECO_DIR)/metal_eco.odb ECO_VIEWS=no

# Write the hand-off views of release 1.4 beside those of release 1.3
ECO_VIEW_VARS = HANDOFF_DIR=$(ECO_DIR)/handoff VIEW_LAYOUT_DIR=$(ECO_DIR) VIEW_SIGNOFF_DIR=build/signoff/gibli_eq_eco \
	VIEW_WORK_DIR=build/views_eco VIEW_IHP_NETLIST=$(ECO_IHP_NETLIST) ATPG_DIR=$(ECO_ATPG_DIR) \
	ATPG_NETLIST=$(ECO_DIR)/final.v ATPG_LAYOUT=$(ECO_DIR)/metal_eco.odb

views-eco: $(ECO_DIR)/metal_eco.odb
	@$(MAKE) --no-print-directory views $(ECO_VIEW_VARS) ECO_VIEWS=no

check-views-eco: $(ECO_DIR)/metal_eco.odb
	@$(MAKE) --no-print-directory check-views $(ECO_VIEW_VARS) ECO_VIEWS=no

# make views writes the change's views too while a change is pending
ifneq ($(ECO_PATCHES),)
ifneq ($(ECO_VIEWS),no)
views: views-eco
endif
endif

.PHONY: atpg-eco views-eco check-views-eco

# Sign off the change
signoff-eco: $(ECO_DIR)/metal_eco.odb build/gibli_eq_eco/synth/gibli_eq.v $(ECO_SRC)/applied
	signoff run signoff/gibli_eq_eco.toml -j $(THREADS) --out build/signoff/gibli_eq_eco

.PHONY: signoff-eco

# Run the changed bench on the patched copy of the RTL
function-eco: $(ECO_SRC)/applied
	signoff run signoff/gibli_eq_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function_eco

.PHONY: function-eco
