# House tools

THREADS ?= 4
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -exit -no_splash
SIM = poppy
EQUIV = eqcheck

# Sign-off's timer, for the checks that must agree with its figures
OPENROAD = openroad -threads $(THREADS) -exit -no_splash

# Sources from the design files
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
GIBLI_FILES := $(call design_files,designs/gibli_eq.json)
GIBLI_IHP_FILES := $(call design_files,designs/gibli_eq_ihp.json)

# Slow views
SKY130_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
IHP_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_SRAM_LIBS = $(foreach kind,1P 2P,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(kind)_512x32_c2_bm_bist_slow_1p08V_125C.lib)

# Run-time SRAM view
# The kit's view limits addr and wmask pins to a 0.04 ns slew, which no cell meets, so this copy drops the
# limit and the SDC's design-wide one holds those pins instead.
SRAM_LIB = build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Synthesis, sky130hd
build/gibli_eq/synth/gibli_eq.v: tools/synth.tcl constraints/gibli_eq_func.sdc designs/gibli_eq.json $(GIBLI_FILES) $(SRAM_LIB)
	mkdir -p $(@D)
	@echo "synthesis: sky130hd, log in $(@D)/synth.log"
	SYNTH_KIT=sky130hd SYNTH_TOP=gibli_eq SYNTH_OUT=$(@D) SYNTH_SDC=constraints/gibli_eq_func.sdc \
	SYNTH_FILES="$(GIBLI_FILES)" SYNTH_THREADS=$(THREADS) SRAM_LIB=$(SRAM_LIB) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep 'FLOW-04[0-2]' $(@D)/synth.log

# Synthesis, IHP reference
build/gibli_eq_ihp/synth/gibli_eq.v: tools/synth.tcl constraints/gibli_eq_ihp.sdc designs/gibli_eq_ihp.json $(GIBLI_IHP_FILES)
	mkdir -p $(@D)
	@echo "synthesis: ihp-sg13g2, log in $(@D)/synth.log"
	SYNTH_KIT=ihp-sg13g2 SYNTH_TOP=gibli_eq SYNTH_OUT=$(@D) SYNTH_SDC=constraints/gibli_eq_ihp.sdc \
	SYNTH_FILES="$(GIBLI_IHP_FILES)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep 'FLOW-04[0-2]' $(@D)/synth.log

# Trial synthesis with another package (scripts/qtrial.sh)
TRIAL_DIR ?= build/qtrial
TRIAL_PKG ?= rtl/gibli_pkg.sv

synth-trial: $(SRAM_LIB)
	mkdir -p $(TRIAL_DIR)
	SYNTH_KIT=sky130hd SYNTH_TOP=gibli_eq SYNTH_OUT=$(TRIAL_DIR) SYNTH_SDC=constraints/gibli_eq_func.sdc \
	SYNTH_FILES="$(TRIAL_PKG) $(filter-out rtl/gibli_pkg.sv,$(GIBLI_FILES))" SYNTH_THREADS=$(THREADS) SRAM_LIB=$(SRAM_LIB) \
	$(SYNTH) tools/synth.tcl > $(TRIAL_DIR)/synth.log 2>&1 || (tail -20 $(TRIAL_DIR)/synth.log; exit 1)
	@sed -n 's/.*FLOW-040\] /estimate: /p' $(TRIAL_DIR)/synth.log > $(TRIAL_DIR)/summary.txt
	@sed 's/^worst slack /ideal clocks and fan-out wires: worst slack /' $(TRIAL_DIR)/slack.txt >> $(TRIAL_DIR)/summary.txt
	@cat $(TRIAL_DIR)/summary.txt

# Synthesis of the release 1.4 change, from the patched copy of the RTL
# (eco/eco.mk writes build/eco/src)
build/gibli_eq_eco/synth/gibli_eq.v: tools/synth.tcl constraints/gibli_eq_func.sdc build/eco/src/applied $(SRAM_LIB)
	mkdir -p $(@D)
	@echo "synthesis: release 1.4 change on sky130hd, log in $(@D)/synth.log"
	SYNTH_KIT=sky130hd SYNTH_TOP=gibli_eq SYNTH_OUT=$(@D) SYNTH_SDC=constraints/gibli_eq_func.sdc \
	SYNTH_FILES="$(addprefix build/eco/src/,$(GIBLI_FILES))" SYNTH_THREADS=$(THREADS) SRAM_LIB=$(SRAM_LIB) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep 'FLOW-04[0-2]' $(@D)/synth.log

build/gibli_eq_eco_ihp/synth/gibli_eq.v: tools/synth.tcl constraints/gibli_eq_ihp.sdc build/eco/src/applied
	mkdir -p $(@D)
	@echo "synthesis: release 1.4 change on ihp-sg13g2, log in $(@D)/synth.log"
	SYNTH_KIT=ihp-sg13g2 SYNTH_TOP=gibli_eq SYNTH_OUT=$(@D) SYNTH_SDC=constraints/gibli_eq_ihp.sdc \
	SYNTH_FILES="$(addprefix build/eco/src/,$(GIBLI_IHP_FILES))" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep 'FLOW-04[0-2]' $(@D)/synth.log

synth: build/gibli_eq/synth/gibli_eq.v
synth-ihp: build/gibli_eq_ihp/synth/gibli_eq.v
synth-eco: build/gibli_eq_eco/synth/gibli_eq.v
synth-eco-ihp: build/gibli_eq_eco_ihp/synth/gibli_eq.v

# Equivalence of a netlist with the RTL
# The scan outputs come off both sides and scan_en is held at 0, so a stitched netlist compares in
# functional mode. The checker refuses linked paths and inputs in its own folder, hence the real path
# and the in/ folder. Only exit 0 is a pass.
EQUIV_CONFIG ?= gibli_eq
EQUIV_NETLIST ?= build/$(EQUIV_CONFIG)/synth/gibli_eq.v
EQUIV_HINTS ?= build/$(EQUIV_CONFIG)/synth/hints
EQUIV_FOLDER ?= $(EQUIV_CONFIG)/equiv
EQUIV_BUDGET ?= 3600
EQUIV_DIR = $(or $(realpath build),$(error build is missing))/$(or $(EQUIV_FOLDER),$(error EQUIV_FOLDER is empty))
EQUIV_FILES = $(if $(filter gibli_eq_ihp,$(EQUIV_CONFIG)),$(GIBLI_IHP_FILES),$(GIBLI_FILES))
EQUIV_LIB_FILES = $(if $(filter gibli_eq_ihp,$(EQUIV_CONFIG)),$(IHP_CELLS) $(IHP_SRAM_LIBS),$(SKY130_CELLS) $(realpath $(SRAM_LIB)))
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIB_FILES),'$(lib)')))
comma := ,
space := $(subst ,, )

equiv: $(EQUIV_NETLIST) tools/equiv.yaml tools/drop_outputs.py tools/equiv_report.py $(SRAM_LIB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference from the RTL"
	$(SYNTH) ref --top gibli_eq $(addprefix --lib ,$(EQUIV_LIB_FILES)) --ignore-assertions --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v gibli_eq scan_out
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, budget $(EQUIV_BUDGET) s, log in $(EQUIV_DIR)/eqcheck.log"
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; \
	  python3 $(CURDIR)/tools/equiv_report.py $$status report.json result; exit $$status

equiv-ihp: build/gibli_eq_ihp/synth/gibli_eq.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv EQUIV_CONFIG=gibli_eq_ihp

.PHONY: synth synth-ihp synth-eco synth-eco-ihp synth-trial equiv equiv-ihp

# Equivalence of the routed netlist with a faulty copy of itself (scripts/prove_untestable.py)
# {dir} is the run folder, with both copies in its in/ folder. Nothing is held constant, so test_mode
# and scan_en stay free, and the macros are cut at their pins. Only exit 0 is a proof.
FAULT_EQUIV_BUDGET ?= 170
FAULT_EQUIV_LIB_FILES = $(realpath $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB))
FAULT_EQUIV = cd {dir} && sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(FAULT_EQUIV_LIB_FILES),'$(lib)'))|" \
  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(FAULT_EQUIV_BUDGET)|" $(CURDIR)/tools/fault_equiv.yaml > job.yaml && \
  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  python3 $(CURDIR)/tools/fault_equiv_report.py $$status report.json result; exit $$status; }
export FAULT_EQUIV

# Simulator command lines for the project's own checks ({files} and {top} are filled in by the scripts)
SIM_FOUR_STATE = $(SIM) sim --threads $(THREADS) --seed 1 -DFUNCTIONAL -DUNIT_DELAY= -f {files} --top {top}
SIM_RANDOM_START = $(SIM) sim --threads $(THREADS) --seed 1 --two-state=random:1 --two-state-module gibli_eq -DFUNCTIONAL -DUNIT_DELAY= -f {files} --top {top}
NETLIST_SIM = $(SIM) sim --threads $(THREADS) --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= -f {files} --top {top}

# Unit benches (tests/unit), where the first $error ends the run so that the kit benches' collision
# check sees the wrapper assertion stop it
SIM_UNIT = $(SIM) sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps --stop-after-errors 1 -DFUNCTIONAL -DUNIT_DELAY= -f {files} --top {top}
export SIM_FOUR_STATE SIM_RANDOM_START NETLIST_SIM SIM_UNIT PNR

# Tree builder options: bound the skew so that it is not spent on timing
# (0.3 ns, where 0.2 ns padded release 2.0's tree with about 100 more
# cells and 1 ns more insertion on the placement's estimates),
# hold the register clock pins to 0.2 ns of slew at ss under the looser aim
# of the inner nets, and give the tree's nets no wide rule, whose longer
# nets took 269 to 441 tracks over in the global routes above the north
# prior macro
export CTS_ARGS = -max_skew 0.3 -max_sink_slew 0.2 -apply_ndr none

# Repair options: on the global routes, setup repair changes only the cells of
# paths under 0.2 ns, where sizing every cell together spent 8,000 um2 for less
# slack; in the ECO, hold repair pads no end that already meets its margin
export ROUTE_SETUP_ARGS = -few_cells -setup_margin 0.2
export ECO_HOLD_ARGS = -hold_missed_only

# In the ECO, setup repair only sizes cells: a buffering step that it tried
# and took back still left 1,084 nets without their detailed wires, and
# their incremental routes did not close at the north prior macro's corner
export ECO_SETUP_ARGS = -sequence size

# Timer settings for the hand-off models, sourced by flow/views.tcl
export VIEW_TIMER_HOOK = tools/timing_model.tcl
