# Stuck-at test generation for the routed block

ATPG_DIR ?= build/atpg
ATPG_SEED ?= 1
# Patterns through which the shift faults that the chain test leaves unknown
# are simulated back to back. With 16, release 2.0's netlist ended at
# 97.99% test coverage.
ATPG_SHIFT_PATTERNS ?= 24
ATPG_NETLIST ?= $(LAYOUT_DIR)/final.v
ATPG_LAYOUT ?= $(LAYOUT_DIR)/eco.odb
ATPG_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ATPG_SOURCES := $(wildcard scripts/atpg/*.py)
ATPG_OUTPUTS := $(ATPG_DIR)/gibli_eq.patterns $(ATPG_DIR)/gibli_eq.chains $(ATPG_DIR)/gibli_eq.faults \
	$(ATPG_DIR)/gibli_eq.coverage

# The simulator core is portable C: no -march=native
$(ATPG_DIR)/engine.so: scripts/atpg/engine.c
	@mkdir -p $(@D)
	gcc -O2 -fopenmp -shared -fPIC -o $@ $<

# The final netlist is written with the ECO database
$(ATPG_DIR)/gibli_eq.coverage: $(ATPG_LAYOUT) $(ATPG_DIR)/engine.so $(ATPG_SOURCES) tests/atpg.mk
	@mkdir -p $(@D)
	@echo "atpg: $(ATPG_NETLIST), seed $(ATPG_SEED), $(THREADS) threads, log in $(ATPG_DIR)/atpg.log"
	@python3 scripts/atpg/generate.py --netlist $(ATPG_NETLIST) --liberty $(ATPG_LIBERTY) \
		--engine $(ATPG_DIR)/engine.so --out $(ATPG_DIR) --threads $(THREADS) --seed $(ATPG_SEED) \
		--shift-patterns $(ATPG_SHIFT_PATTERNS) > $(ATPG_DIR)/atpg.log 2>&1 || (tail -20 $(ATPG_DIR)/atpg.log; exit 1)
	@sed -n '/^full list/,/^collapsed list/p;/^patterns/p;/^tester cycles/p' $@
	@grep '^run time' $(ATPG_DIR)/atpg.log
	@cd $(ATPG_DIR) && sha256sum gibli_eq.patterns

$(filter-out %.coverage,$(ATPG_OUTPUTS)): $(ATPG_DIR)/gibli_eq.coverage

atpg: $(ATPG_DIR)/gibli_eq.coverage

.PHONY: atpg

# Short run on the placed netlist for every landing: the chain test and a few random blocks, no solver
ATPG_PLACED_DIR ?= build/atpg_placed

atpg-placed: $(LAYOUT_DIR)/place.odb $(ATPG_DIR)/engine.so
	@mkdir -p $(ATPG_PLACED_DIR)
	@echo "atpg: short run on $(LAYOUT_DIR)/place.v, log in $(ATPG_PLACED_DIR)/atpg.log"
	@python3 scripts/atpg/generate.py --netlist $(LAYOUT_DIR)/place.v --liberty $(ATPG_LIBERTY) \
		--engine $(ATPG_DIR)/engine.so --out $(ATPG_PLACED_DIR) --threads $(THREADS) --seed $(ATPG_SEED) \
		--skip-sat --random-blocks 4 --shift-patterns 2 \
		> $(ATPG_PLACED_DIR)/atpg.log 2>&1 || (tail -20 $(ATPG_PLACED_DIR)/atpg.log; exit 1)
	@sed -n '/^full list/,/^collapsed list/p;/^patterns/p' $(ATPG_PLACED_DIR)/gibli_eq.coverage

.PHONY: atpg-placed

# See the generator's claims run alone on a small netlist whose clock gates'
# scan enable faults show in an unload only under the next pattern's load
ATPG_CASE_DIR ?= build/verify/atpg_gate_fill

atpg-case: $(ATPG_DIR)/engine.so
	@echo "atpg: generator case tests/cases/atpg_gate_fill.py, files in $(ATPG_CASE_DIR)"
	@python3 tests/cases/atpg_gate_fill.py --engine $(ATPG_DIR)/engine.so --out $(ATPG_CASE_DIR) --threads $(THREADS)

.PHONY: atpg-case
