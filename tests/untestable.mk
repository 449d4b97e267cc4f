# Untestable fault proof

# The proof command comes from the house tools include
export FAULT_EQUIV

UNTESTABLE_NETLIST ?= build/gibli_eq/final.v
UNTESTABLE_FAULTS ?= build/atpg/gibli_eq.faults
UNTESTABLE_COUNT ?= 100
UNTESTABLE_SEED ?= 1
UNTESTABLE_DIR := build/verify/untestable

prove-untestable: $(SRAM_LIB)
	@python3 scripts/prove_untestable.py --netlist $(UNTESTABLE_NETLIST) --faults $(UNTESTABLE_FAULTS) \
		--count $(UNTESTABLE_COUNT) --seed $(UNTESTABLE_SEED) --out $(UNTESTABLE_DIR)/sample

# Plant a canceller gate between flip-flops, output stuck at 0, as class UT beside a tied flip-flop input
prove-untestable-case: $(SRAM_LIB)
	@mkdir -p $(UNTESTABLE_DIR)
	@python3 tests/cases/untestable_planted.py $(UNTESTABLE_NETLIST) $(UNTESTABLE_DIR)/planted.faults
	@if python3 scripts/prove_untestable.py --netlist $(UNTESTABLE_NETLIST) --faults $(UNTESTABLE_DIR)/planted.faults \
		--count 0 --out $(UNTESTABLE_DIR)/planted; then \
		echo "the untestable proof passed a planted testable fault"; exit 1; fi
	@grep -qP '^1\t.*\tUT-tied\tequivalent\t' $(UNTESTABLE_DIR)/planted/results.tsv
	@grep -qP '^2\t.*\tUT-redundant\tdifferent\t' $(UNTESTABLE_DIR)/planted/results.tsv
	@echo "the untestable proof failed on the planted fault alone, as it must"

.PHONY: prove-untestable prove-untestable-case
