# Layout

LAYOUT_DIR := build/gibli_eq
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_COMMON := flow/settings.tcl

# Run one stage script into its log, and show the tail if it fails
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1), log in $(LAYOUT_LOGS)/$(1).log"
	@$(PNR) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || (tail -30 $(LAYOUT_LOGS)/$(1).log; exit 1)
endef

$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/synth/gibli_eq.v \
		constraints/gibli_eq_func.sdc $(SRAM_LIB)
	$(call layout_stage,floorplan)
	@sed -n '/^Outline derivation/,/^  east of column 3/p' $(LAYOUT_LOGS)/floorplan.log

$(LAYOUT_DIR)/pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/floorplan.odb
	$(call layout_stage,pdn)
	@grep -h 'straps:\|^Supply nets' $(LAYOUT_LOGS)/pdn.log

$(LAYOUT_DIR)/scan.odb: flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/pdn.odb
	$(call layout_stage,scan_swap)
	@grep -h '^Swapped' $(LAYOUT_LOGS)/scan_swap.log

$(LAYOUT_DIR)/global_place.odb: flow/global_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/scan.odb
	$(call layout_stage,global_place)
	@grep -h '^worst slack\|^tns' $(LAYOUT_LOGS)/global_place.log

$(LAYOUT_DIR)/spares.odb: flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/global_place.odb
	$(call layout_stage,spares)
	@grep -h '^Logic cells\|^Spare modules' $(LAYOUT_LOGS)/spares.log

$(LAYOUT_DIR)/stitch.odb: flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/spares.odb
	$(call layout_stage,scan_stitch)
	@grep -h '^Chain' $(LAYOUT_LOGS)/scan_stitch.log

$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def &: flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/stitch.odb
	$(call layout_stage,place)
	@grep -h '^worst slack\|^tns\|^Design area\|^Total \|^Spare distance' $(LAYOUT_LOGS)/place.log

$(LAYOUT_DIR)/cts.odb: flow/cts.tcl flow/clock_tree.tcl flow/crossing_hold.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/place.odb
	$(call layout_stage,cts)
	@grep -h '^Clock gates\|^AXI clock\|^worst slack\|^tns' $(LAYOUT_LOGS)/cts.log

$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def &: flow/route.tcl flow/crossing_hold.tcl flow/detours.tcl flow/changes.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/cts.odb
	$(call layout_stage,route)
	@grep -h '^Macro feed\|^worst slack\|^tns\|^Design area' $(LAYOUT_LOGS)/route.log
	@grep -h 'Number of violations' $(LAYOUT_LOGS)/route.log | tail -1

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds &: flow/finish.tcl flow/stream.py $(LAYOUT_COMMON) $(LAYOUT_DIR)/route.odb
	$(call layout_stage,finish)
	@grep -h '^stream:\|^Final views' $(LAYOUT_LOGS)/finish.log

# Sign off the routed layout in part, for the parasitics and antenna report
# that the ECO reads. Its verdict is not judged here, since the ECO is there
# to mend what it finds, but its reports must exist. The ECO writes the final
# views again, so this rule writes the route's own first and depends on the
# route alone, or every later make would sign off and mend the ECO's views.
ECO_SIGNOFF := build/signoff/pre_eco

$(ECO_SIGNOFF)/report.json: flow/finish.tcl flow/stream.py $(LAYOUT_COMMON) $(LAYOUT_DIR)/route.odb
	$(call layout_stage,finish)
	@grep -h '^stream:\|^Final views' $(LAYOUT_LOGS)/finish.log
	@echo "layout: sign-off of the routed layout for the ECO, in $(ECO_SIGNOFF)"
	-@signoff run signoff/gibli_eq.toml --only routing,antenna,slack,clocks,electrical -j $(THREADS) --out $(ECO_SIGNOFF) \
		> $(LAYOUT_LOGS)/pre_eco_signoff.log 2>&1
	@grep -h '^PASS\|^FAIL\|^SIGNOFF' $(LAYOUT_LOGS)/pre_eco_signoff.log
	@test -d $(ECO_SIGNOFF)/parasitics && test -f $(ECO_SIGNOFF)/antenna/antenna.rpt && test -f $@

$(LAYOUT_DIR)/eco.odb: export ECO_SIGNOFF_DIR = $(ECO_SIGNOFF)
$(LAYOUT_DIR)/eco.odb: flow/eco.tcl flow/clock_balance.tcl flow/crossing_hold.tcl flow/detours.tcl flow/changes.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/route.odb $(ECO_SIGNOFF)/report.json
	$(call layout_stage,eco)
	@sed -n '/^Before the fixes/,/^worst slack min/p;/^Clock /p;/^  clock gate/p;/^Antenna feed/p;/^ECO cells/p;/^After the fixes/,/^worst slack min/p' $(LAYOUT_LOGS)/eco.log
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: final views of eco, log in $(LAYOUT_LOGS)/finish.log"
	@FINAL_FROM=eco $(PNR) flow/finish.tcl > $(LAYOUT_LOGS)/finish.log 2>&1 || (tail -30 $(LAYOUT_LOGS)/finish.log; exit 1)
	@grep -h '^stream:\|^Final views' $(LAYOUT_LOGS)/finish.log

# Draw the layout after the ECO, whose stage writes the final views again
doc/layout.png: flow/picture.tcl flow/picture.py $(LAYOUT_COMMON) $(LAYOUT_DIR)/eco.odb
	$(call layout_stage,picture)
	@grep -h '^picture: wrote' $(LAYOUT_LOGS)/picture.log

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
scan: $(LAYOUT_DIR)/scan.odb
global_place: $(LAYOUT_DIR)/global_place.odb
spares: $(LAYOUT_DIR)/spares.odb
stitch: $(LAYOUT_DIR)/stitch.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
finish: $(LAYOUT_DIR)/final.gds doc/layout.png
eco: $(LAYOUT_DIR)/eco.odb
picture: doc/layout.png

# Try a floorplan up to the global route before detailed routing
# Each trial builds in build/trial/TRIAL from the synthesized netlist, with
# ARRANGEMENT and an optional file of settings, and writes a summary and a
# picture of the placement with the overflowing gcells. TRIAL_ROUTE=full
# goes on through the detailed routes, and TRIAL_SEED=N draws another
# global placement.
TRIAL ?= trial
ARRANGEMENT ?= rows
TRIAL_SETTINGS ?=
TRIAL_ROUTE ?=
TRIAL_SEED ?=

floorplan-trial: $(LAYOUT_DIR)/synth/gibli_eq.v $(SRAM_LIB)
	@PNR="$(PNR)" TRIAL_ROUTE=$(TRIAL_ROUTE) TRIAL_SEED=$(TRIAL_SEED) scripts/floorplan_trial.sh $(TRIAL) $(ARRANGEMENT) $(TRIAL_SETTINGS)

# Hold the floorplan and the placed design to their targets
check-floorplan: $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/place.def
	@set -o pipefail; CHECK_MODE=floorplan $(PNR) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^read \|generated-by'
	@set -o pipefail; CHECK_MODE=placed $(PNR) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^read \|generated-by'

# Hold the global routes to zero overflow
# The placement's estimate must have none. The global routes before the
# two detailed routes may stand open under their key in signoff/pending.
check-congestion-place: $(LAYOUT_DIR)/place.def
	@echo "congestion: global route of the placement"
	@tclsh scripts/check_congestion.tcl $(LAYOUT_DIR)/reports/place_congestion.rpt place_global_overflow

check-congestion: check-congestion-place $(LAYOUT_DIR)/route.odb
	@echo "congestion: global route before the first detailed route"
	@tclsh scripts/check_congestion.tcl $(LAYOUT_DIR)/reports/route_congestion_first.rpt route_global_overflow
	@echo "congestion: global route before the last detailed route"
	@tclsh scripts/check_congestion.tcl $(LAYOUT_DIR)/reports/route_congestion.rpt route_global_overflow

# See the congestion check fail on a report with one edge over, under a key
# that signoff/pending does not list
check-congestion-case:
	@echo "congestion: tests/cases/congestion_over.rpt must fail"
	@if tclsh scripts/check_congestion.tcl tests/cases/congestion_over.rpt congestion_case_unlisted; then \
		echo "the check passed a report with an edge over"; exit 1; fi
	@echo "congestion: the check failed as it must"

# Hold sign-off's supply feeds to the layout's strap ends
# The finish stage lists the met5 strap ends, and the [power] table of the
# sign-off configuration must carry the same list, or the drop is judged
# at points off the straps.
POWER_CONFIG ?= signoff/gibli_eq.toml

check-power-sources: $(LAYOUT_DIR)/eco.odb
	@echo "power sources: $(POWER_CONFIG) against $(LAYOUT_DIR)/power_sources.toml"
	@test -s $(LAYOUT_DIR)/power_sources.toml
	@grep '^sources\.' $(POWER_CONFIG) | diff - $(LAYOUT_DIR)/power_sources.toml > /dev/null \
		|| (echo "the [power] sources differ from the layout's strap ends"; exit 1)
	@echo "power sources: equal"

# See it fail on a configuration with one feed moved
POWER_CASE := build/layout/power_moved.toml

check-power-sources-case: $(LAYOUT_DIR)/eco.odb
	@mkdir -p $(dir $(POWER_CASE))
	@sed -f tests/cases/power_feed_moved.sed signoff/gibli_eq.toml > $(POWER_CASE)
	@if $(MAKE) --no-print-directory check-power-sources POWER_CONFIG=$(POWER_CASE); then \
		echo "the check passed a moved feed"; exit 1; fi
	@echo "power sources: the check failed as it must"

# Report the clock networks of the final database, one corner to a session
CLOCK_REPORT_DIR := build/layout/clock_report

clock-report: $(LAYOUT_DIR)/eco.odb
	@mkdir -p $(CLOCK_REPORT_DIR)
	@failed=0; for corner in ss tt ff; do \
		CLOCK_REPORT_CORNER=$$corner $(PNR) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$$corner.log 2>&1 || failed=1; \
		grep -v '^\[INFO\|^\[WARNING\|^read \|generated-by\|^wrote ' $(CLOCK_REPORT_DIR)/$$corner.log; \
	done; exit $$failed

# Worst register-to-register setup slack at ss, for a later speed grade
register-slack: $(LAYOUT_DIR)/eco.odb
	@set -o pipefail; $(PNR) scripts/register_slack.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING\|^read \|generated-by'

# Account for the repair and hold cells of a layout, and split its power
# Both read a layout folder and its sign-off run, so a kept release can be
# read as well as build/gibli_eq. They do not depend on the layout's rules,
# which would build a kept folder anew. The account's hold part times at ff
# in a session of its own.
SIGNOFF_DIR ?= build/signoff/gibli_eq
REPAIR_ACCOUNT_DIR ?= build/layout/repair_account
REPAIR_ACCOUNT_ENV = BUILD_DIR=$(LAYOUT_DIR) REPAIR_ACCOUNT_SIGNOFF=$(SIGNOFF_DIR) REPAIR_ACCOUNT_DIR=$(REPAIR_ACCOUNT_DIR)
POWER_SPLIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

define repair_account_part
	@echo "repair account: $(1) part, log in $(REPAIR_ACCOUNT_DIR)/$(1).log"
	@$(REPAIR_ACCOUNT_ENV) REPAIR_ACCOUNT_PART=$(1) $(PNR) scripts/repair_account.tcl > $(REPAIR_ACCOUNT_DIR)/$(1).log 2>&1 \
		|| (grep 'FAIL\|Error' $(REPAIR_ACCOUNT_DIR)/$(1).log; exit 1)
endef

repair-account: $(SRAM_LIB)
	@mkdir -p $(REPAIR_ACCOUNT_DIR)
	$(call repair_account_part,setup)
	$(call repair_account_part,hold)
	@cat $(REPAIR_ACCOUNT_DIR)/setup.txt $(REPAIR_ACCOUNT_DIR)/hold.txt

power-split:
	@mkdir -p $(REPAIR_ACCOUNT_DIR)
	@set -o pipefail; python3 scripts/power_split.py --signoff $(SIGNOFF_DIR) --liberty $(POWER_SPLIT_LIB) \
		--out $(REPAIR_ACCOUNT_DIR)/power_split.tsv | tee $(REPAIR_ACCOUNT_DIR)/power_split.txt

# See the account fail on a layout folder without the clock stage's
# netlist, and the split on a report with 0.2 mW more than its instances
REPAIR_CASE_DIR := build/layout/repair_account_case

repair-account-case: $(SRAM_LIB)
	@rm -rf $(REPAIR_CASE_DIR)
	@sh tests/cases/repair_account_no_cts.sh $(LAYOUT_DIR) $(REPAIR_CASE_DIR)/layout
	@echo "repair account: layout made by tests/cases/repair_account_no_cts.sh, log in $(REPAIR_CASE_DIR)/setup.log"
	@if $(REPAIR_ACCOUNT_ENV) BUILD_DIR=$(REPAIR_CASE_DIR)/layout REPAIR_ACCOUNT_DIR=$(REPAIR_CASE_DIR) REPAIR_ACCOUNT_PART=setup \
		$(PNR) scripts/repair_account.tcl > $(REPAIR_CASE_DIR)/setup.log 2>&1; then \
		echo "the account passed a layout without the clock stage's netlist"; exit 1; fi
	@grep 'FAIL' $(REPAIR_CASE_DIR)/setup.log
	@grep -q 'no netlist of the cts stage' $(REPAIR_CASE_DIR)/setup.log
	@echo "repair account: the account failed as it must"

power-split-case:
	@rm -rf $(REPAIR_CASE_DIR)/signoff
	@mkdir -p $(REPAIR_CASE_DIR)/signoff
	@ln -s $(realpath $(SIGNOFF_DIR))/power $(realpath $(SIGNOFF_DIR))/layout $(REPAIR_CASE_DIR)/signoff/
	@python3 tests/cases/power_total_raised.py $(SIGNOFF_DIR)/report.json $(REPAIR_CASE_DIR)/signoff/report.json
	@echo "power split: report altered by tests/cases/power_total_raised.py, log in $(REPAIR_CASE_DIR)/power_split.log"
	@if python3 scripts/power_split.py --signoff $(REPAIR_CASE_DIR)/signoff --liberty $(POWER_SPLIT_LIB) \
		> $(REPAIR_CASE_DIR)/power_split.log 2>&1; then echo "the split passed a total 0.2 mW off"; exit 1; fi
	@grep 'FAIL' $(REPAIR_CASE_DIR)/power_split.log
	@grep -q 'the parts add up to .* report.json gives' $(REPAIR_CASE_DIR)/power_split.log
	@echo "power split: the split failed as it must"

# See the clock report fail on the placed design, which has no tree, and on
# the final database with two delay cells in front of one leaf
CLOCK_CASE_LOG := build/layout/clock_no_tree.log
CLOCK_LATE_LOG := build/layout/clock_late_leaf.log

clock-report-case: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/eco.odb
	@mkdir -p $(dir $(CLOCK_CASE_LOG))
	@echo "layout: clock report with tests/cases/clock_no_tree.tcl, log in $(CLOCK_CASE_LOG)"
	@if SETTINGS_OVERRIDE=tests/cases/clock_no_tree.tcl $(PNR) scripts/clock_report.tcl > $(CLOCK_CASE_LOG) 2>&1; then \
		echo "the clock report passed a design without a tree"; exit 1; fi
	@grep 'FAIL' $(CLOCK_CASE_LOG)
	@grep -q 'clk has no tree' $(CLOCK_CASE_LOG)
	@echo "layout: clock report with tests/cases/clock_late_leaf.tcl, log in $(CLOCK_LATE_LOG)"
	@if SETTINGS_OVERRIDE=tests/cases/clock_late_leaf.tcl $(PNR) scripts/clock_report.tcl > $(CLOCK_LATE_LOG) 2>&1; then \
		echo "the clock report passed a leaf delayed by two delay cells"; exit 1; fi
	@grep 'FAIL' $(CLOCK_LATE_LOG)
	@grep -q 'FAIL  clk has .* ns of skew over its registers' $(CLOCK_LATE_LOG)
	@echo "layout: the clock report failed as it must"

# See the check fail on a floorplan whose south row is turned MXR90, and on
# chains that end on the reset synchronizers' first stages
LAYOUT_CASE_DIR := build/layout/south_mxr90
CHAIN_CASE_DIR := build/layout/chain_end_reset_sync

check-floorplan-case: $(LAYOUT_DIR)/synth/gibli_eq.v $(SRAM_LIB) $(LAYOUT_DIR)/place.def
	@mkdir -p $(LAYOUT_CASE_DIR)
	@echo "layout: floorplan with tests/cases/south_mxr90.tcl, log in $(LAYOUT_CASE_DIR)/floorplan.log"
	@BUILD_DIR=$(LAYOUT_CASE_DIR) SETTINGS_OVERRIDE=tests/cases/south_mxr90.tcl \
		$(PNR) flow/floorplan.tcl > $(LAYOUT_CASE_DIR)/floorplan.log 2>&1 || (tail -30 $(LAYOUT_CASE_DIR)/floorplan.log; exit 1)
	@echo "layout: the check must fail on it"
	@if BUILD_DIR=$(LAYOUT_CASE_DIR) CHECK_MODE=floorplan $(PNR) scripts/check_floorplan.tcl \
		> $(LAYOUT_CASE_DIR)/check.log 2>&1; then echo "the check passed a south row turned MXR90"; exit 1; fi
	@grep 'FAIL' $(LAYOUT_CASE_DIR)/check.log
	@grep -q 'turned MXR90' $(LAYOUT_CASE_DIR)/check.log && grep -q 'clk0 not on the channel face' $(LAYOUT_CASE_DIR)/check.log
	@echo "layout: the check failed as it must"
	@mkdir -p $(CHAIN_CASE_DIR)
	@echo "layout: placement altered by tests/cases/chain_end_reset_sync.tcl, log in $(CHAIN_CASE_DIR)/case.log"
	@CASE_DEF=$(CHAIN_CASE_DIR)/place.def $(PNR) tests/cases/chain_end_reset_sync.tcl > $(CHAIN_CASE_DIR)/case.log 2>&1 \
		|| (tail -30 $(CHAIN_CASE_DIR)/case.log; exit 1)
	@echo "layout: the check must fail on it"
	@if CHECK_MODE=placed CHECK_DEF=$(CHAIN_CASE_DIR)/place.def $(PNR) scripts/check_floorplan.tcl \
		> $(CHAIN_CASE_DIR)/check.log 2>&1; then echo "the check passed chains that end on the reset synchronizers"; exit 1; fi
	@grep 'FAIL' $(CHAIN_CASE_DIR)/check.log
	@grep -q 'chain 0: .*the chain ends on the synchronizer stage u_core_rst.sampled' $(CHAIN_CASE_DIR)/check.log
	@grep -q 'chain 7: .*the chain ends on the synchronizer stage u_axi_rst.sampled' $(CHAIN_CASE_DIR)/check.log
	@echo "layout: the check failed as it must"

# Hand-off views of the signed-off layout
# The SPEF files are sign-off's own extraction of the final layout, so the
# views follow make signoff-sky130, and views.tcl stops unless report.json
# names the final.def and final.gds of the layout folder. Each part runs in
# a session of its own, each Liberty model with one corner loaded.
HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
VIEW_LAYOUT_DIR ?= $(LAYOUT_DIR)
VIEW_SIGNOFF_DIR ?= build/signoff/gibli_eq
VIEW_WORK_DIR ?= build/views
VIEW_IHP_NETLIST ?= build/gibli_eq_ihp/synth/gibli_eq.v
VIEW_ENV = BUILD_DIR=$(VIEW_LAYOUT_DIR) SIGNOFF_DIR=$(VIEW_SIGNOFF_DIR) VIEW_WORK_DIR=$(VIEW_WORK_DIR) \
	SRAM_LEF=$(LAYOUT_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Run one part of the view script into its log
# A failed part removes every layout view, so that the next make runs all parts again.
define view_part
	@echo "views: $(1), log in $(VIEW_WORK_DIR)/$(1).log"
	@$(VIEW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(PNR) flow/views.tcl > $(VIEW_WORK_DIR)/$(1).log 2>&1 \
		|| (tail -30 $(VIEW_WORK_DIR)/$(1).log; rm -f $(VIEW_LAYOUT_FILES); exit 1)
endef

$(VIEW_SIGNOFF_DIR)/report.json:
	@echo "views: $@ is missing, run make signoff-sky130 on the layout first"
	@exit 1

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LAYOUT_FILES := $(addprefix $(HANDOFF_DIR)/gibli_eq,.gds .lef .v _pg.v _func.sdc _shift.sdc _ihp.v _ihp.sdc \
	$(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_func_%.lib))

$(VIEW_LAYOUT_FILES) &: flow/views.tcl flow/derate_liberty.py flow/derate_spef.py $(LAYOUT_COMMON) $(VIEW_SIGNOFF_DIR)/report.json \
		constraints/gibli_eq_func.sdc constraints/gibli_eq_shift.sdc constraints/gibli_eq_ihp.sdc $(VIEW_IHP_NETLIST) $(SRAM_LIB)
	@mkdir -p $(HANDOFF_DIR) $(VIEW_WORK_DIR)
	@rm -f $(VIEW_LAYOUT_FILES) $(HANDOFF_DIR)/SHA256SUMS
	$(call view_part,layout,VIEW_PART=layout)
	$(call view_part,sdc_func,VIEW_PART=sdc VIEW_MODE=func)
	$(call view_part,sdc_shift,VIEW_PART=sdc VIEW_MODE=shift)
	$(call view_part,model_ss_100C_1v60,VIEW_PART=model VIEW_CORNER=ss_100C_1v60)
	$(call view_part,model_tt_025C_1v80,VIEW_PART=model VIEW_CORNER=tt_025C_1v80)
	$(call view_part,model_ff_n40C_1v95,VIEW_PART=model VIEW_CORNER=ff_n40C_1v95)
	$(call view_part,ihp,VIEW_PART=ihp IHP_NETLIST=$(VIEW_IHP_NETLIST) IHP_LIBS="$(IHP_CELLS) $(IHP_SRAM_LIBS)")

# Copy the scan test files of make atpg
# They are copied apart from the layout views, so that a new pattern set does
# not run the view parts again.
ATPG_DIR ?= build/atpg
VIEW_SCAN_FILES := $(addprefix $(HANDOFF_DIR)/,gibli_eq.patterns gibli_eq.chains gibli_eq.coverage)

$(VIEW_SCAN_FILES): $(HANDOFF_DIR)/%: $(ATPG_DIR)/%
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/SHA256SUMS
	@echo "views: copying $< to $(HANDOFF_DIR)"
	@cp $< $@.new && mv $@.new $@

# Write the memory self-test sequence for the tester
VIEW_MBIST_FILE := $(HANDOFF_DIR)/gibli_eq.mbist

$(VIEW_MBIST_FILE): scripts/mbist_sequence.py
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/SHA256SUMS
	@echo "views: writing $@ with scripts/mbist_sequence.py"
	@python3 scripts/mbist_sequence.py -o $@.new && mv $@.new $@

# List the checksums of every view
$(HANDOFF_DIR)/SHA256SUMS: $(VIEW_SCAN_FILES) $(VIEW_MBIST_FILE) $(VIEW_LAYOUT_FILES)
	@cd $(HANDOFF_DIR) && sha256sum gibli_eq* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "views: written to $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l gibli_eq* | awk '{printf "  %-36s %12d bytes\n", $$9, $$5}'

views: $(HANDOFF_DIR)/SHA256SUMS

# Check the views against the routed DEF and the sign-off run
check-views: $(HANDOFF_DIR)/SHA256SUMS
	@$(VIEW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(VIEW_WORK_DIR)/check OPENROAD="$(OPENROAD)" scripts/check_views.sh

# See the check fail on views with a pin on the wrong layer, AXI budgets
# that count from the clock pin and two flip-flops swapped in a scan chain
VIEW_CASE_DIR := $(VIEW_WORK_DIR)/views_misplaced

check-views-case: $(HANDOFF_DIR)/SHA256SUMS
	@rm -rf $(VIEW_CASE_DIR)
	@mkdir -p $(VIEW_CASE_DIR)/handoff
	@for file in $(HANDOFF_DIR)/gibli_eq* $(HANDOFF_DIR)/SHA256SUMS; do ln -s $$(realpath $$file) $(VIEW_CASE_DIR)/handoff/; done
	@for file in gibli_eq.lef gibli_eq_func.sdc; do rm $(VIEW_CASE_DIR)/handoff/$$file; \
		sed -f tests/cases/views_misplaced.sed $(HANDOFF_DIR)/$$file > $(VIEW_CASE_DIR)/handoff/$$file; done
	@rm $(VIEW_CASE_DIR)/handoff/gibli_eq.chains
	@python3 tests/cases/chains_swapped.py $(HANDOFF_DIR)/gibli_eq.chains $(VIEW_CASE_DIR)/handoff/gibli_eq.chains
	@echo "views: check of the views altered by tests/cases/views_misplaced.sed and tests/cases/chains_swapped.py," \
		"log in $(VIEW_CASE_DIR)/check.log"
	@if $(VIEW_ENV) HANDOFF_DIR=$(VIEW_CASE_DIR)/handoff CHECK_DIR=$(VIEW_CASE_DIR)/check OPENROAD="$(OPENROAD)" \
		scripts/check_views.sh > $(VIEW_CASE_DIR)/check.log 2>&1; then \
		echo "the check passed views with a misplaced pin, unresolved budgets and a reordered chain"; exit 1; fi
	@grep 'FAIL' $(VIEW_CASE_DIR)/check.log
	@grep -q 'cell_data\[0\]: LEF .*met4.*DEF .*met3' $(VIEW_CASE_DIR)/check.log
	@grep -q 'FAIL func ff_n40C_1v95 hold' $(VIEW_CASE_DIR)/check.log
	@grep -q 'FAIL chains: 2 differences' $(VIEW_CASE_DIR)/check.log
	@grep -q 'chain 3 position 100: .* described, .* in the netlist' $(VIEW_CASE_DIR)/check.log
	@grep -q 'chain 3 position 101: .* described, .* in the netlist' $(VIEW_CASE_DIR)/check.log
	@echo "views: the check failed as it must"

.PHONY: floorplan pdn scan global_place spares stitch place cts route finish eco picture floorplan-trial check-floorplan check-floorplan-case \
	check-congestion-place check-congestion check-congestion-case check-power-sources check-power-sources-case \
	clock-report clock-report-case register-slack views check-views check-views-case \
	repair-account repair-account-case power-split power-split-case
