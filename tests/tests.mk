# Verification scripts

# The run commands come from the house tools include
export SIM_FOUR_STATE SIM_RANDOM_START NETLIST_SIM SIM_UNIT PNR

VERIFY_IHP_NETLIST := build/gibli_eq_ihp/synth/gibli_eq.v

four-state:
	@scripts/four_state.sh

# Take the reset off the output FIFO's valid flop, so eq_valid must go X, and off the self-test's
# first expected word, so the read of MBIST_EXPECTED must return X
four-state-case:
	@scripts/four_state.sh --patch tests/cases/four_state_unreset.patch --expect-x eq_valid
	@scripts/four_state.sh --patch tests/cases/four_state_mbist_unreset.patch --expect-x s_axi_rdata

scan-shift:
	@scripts/scan_shift.sh

# Tie the scan input of the last flop on chain 3 low
scan-shift-case:
	@if scripts/scan_shift.sh --break tests/cases/scan_cut_link.py; then \
		echo "scan shift passed a netlist with a cut chain"; exit 1; fi
	@grep "^chain 3 .*tied to" build/verify/scan_shift/scan_cut_link/chains.txt
	@grep "^scan_shift: chain 3 .*FAIL$$" build/verify/scan_shift/scan_cut_link/shift.log
	@echo "scan shift failed on the cut chain, as it must"

check-patterns:
	@scripts/check_patterns.sh

# Flip the first known unload bit of chain 3 in pattern 1
check-patterns-case:
	@if scripts/check_patterns.sh --flip tests/cases/patterns_flip_bit.py; then \
		echo "the pattern check passed a flipped bit"; exit 1; fi
	@cmp build/verify/patterns/patterns_flip_bit/mismatches.txt build/verify/patterns/patterns_flip_bit/flipped.txt
	@echo "the pattern check failed on exactly the flipped bit, as it must"

.PHONY: check-patterns check-patterns-case

trace-compare: $(VERIFY_IHP_NETLIST)
	@scripts/trace_compare.sh

# Flip one digit of the second trace, with the IHP netlist on both sides
trace-compare-case: $(VERIFY_IHP_NETLIST)
	@if scripts/trace_compare.sh --alter tests/cases/trace_alter_line.sed $(VERIFY_IHP_NETLIST) $(VERIFY_IHP_NETLIST); then \
		echo "trace comparison passed an altered trace"; exit 1; fi
	@grep "^result differ 1000 1 " build/verify/trace/trace_alter_line/compare.txt
	@echo "trace comparison failed on the altered line, as it must"

ihp-bench: $(VERIFY_IHP_NETLIST)
	@scripts/trace_compare.sh --bench $(VERIFY_IHP_NETLIST)

# Turn the two-input gate nearest a compared output into its dual in a copy of the routed netlist
# The gate is chosen on each netlist, so the case follows a new layout. The checker gets five minutes,
# over three times what release 2.0's netlist took, and running out of time fails the case like any
# result but different.
EQUIV_CASE := verify/equiv_final/swap_gate

equiv-final-case: $(LAYOUT_DIR)/eco.odb
	@rm -rf build/$(EQUIV_CASE) && mkdir -p build/$(EQUIV_CASE)
	@python3 tests/cases/equiv_swap_gate.py $(SKY130_CELLS) $(LAYOUT_DIR)/final.v build/$(EQUIV_CASE)/final.v scan_out
	@if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/$(EQUIV_CASE)/final.v \
		EQUIV_FOLDER=$(EQUIV_CASE)/equiv EQUIV_BUDGET=300; then \
		echo "the equivalence check passed a netlist with a changed gate"; exit 1; fi
	@result=$$(cat build/$(EQUIV_CASE)/equiv/result 2>/dev/null); if [ "$$result" != different ]; then \
		echo "the equivalence check ended as '$${result:-not run}', where it must find a difference"; exit 1; fi
	@echo "the equivalence check found the changed gate, as it must"

# Unit benches of the blocks
UNIT_SCRIPTS := run_datapath run_regs run_core run_mbist

unit:
	@failed=0; for script in $(UNIT_SCRIPTS); do \
		echo "unit: tests/unit/$$script.sh"; \
		bash tests/unit/$$script.sh || { echo "unit: tests/unit/$$script.sh FAILED"; failed=$$((failed + 1)); }; \
	done; \
	echo "unit: $$failed of $(words $(UNIT_SCRIPTS)) scripts failed"; [ $$failed -eq 0 ]

# Flip bit 1 of PARAMS.REVISION in a copy of the register slave
unit-case: unit-mbist-case
	@if bash tests/unit/run_regs.sh --alter tests/cases/regs_revision_bit.sed; then \
		echo "the register bench passed a changed REVISION"; exit 1; fi
	@grep -m1 "^FAIL .*read 3c: 0001..../., expected 0003" build/unit/regs_revision_bit/axi_regs.log
	@echo "the register bench failed on the changed REVISION, as it must"

# Declare a stuck bit on port 1 of cell store bank 2, which the self-test never reads, as a fault it must
# find. The registers must still agree with the reference, so the claim alone fails.
MBIST_CASE_LOG := build/unit_mbist/mbist_port1_fault/mbist.log

unit-mbist-case:
	@if bash tests/unit/run_mbist.sh --cases tests/cases/mbist_port1_fault.txt; then \
		echo "the self-test bench passed a fault that the test cannot see"; exit 1; fi
	@grep -m1 "^FAIL port1_stuck1_cell2_w100_b0: the fault on macro 2 went undetected (FAIL_MAP 000, PASS 1)" $(MBIST_CASE_LOG)
	@if grep "^FAIL .*: MBIST_" $(MBIST_CASE_LOG); then \
		echo "the self-test bench also disagreed with the reference"; exit 1; fi
	@echo "the self-test bench failed on the fault that the test cannot see, as it must"

.PHONY: four-state four-state-case scan-shift scan-shift-case trace-compare trace-compare-case ihp-bench \
	equiv-final-case unit unit-case unit-mbist-case

# Memory self-test sequence of the hand-off, on the routed netlist or on MBIST_NETLIST
MBIST_SEQUENCE_ARGS = $(if $(MBIST_NETLIST),--netlist $(MBIST_NETLIST))

mbist-sequence:
	@scripts/mbist_sequence.sh $(MBIST_SEQUENCE_ARGS)

# Expect MBIST_FAIL.VALID = 1 after a good test, which must fail on that line alone
MBIST_SEQUENCE_CASE := build/verify/mbist_sequence/mbist_expect_fail

mbist-sequence-case:
	@if scripts/mbist_sequence.sh $(MBIST_SEQUENCE_ARGS) --alter tests/cases/mbist_expect_fail.sed; then \
		echo "the self-test sequence passed an altered expected value"; exit 1; fi
	@line=$$(cat $(MBIST_SEQUENCE_CASE)/altered_lines.txt); \
	if ! grep "^FAIL line $$line: read 4c: 00000000 under mask ffffffff, expected 80000000$$" \
		$(MBIST_SEQUENCE_CASE)/sequence.log || [ $$(grep -c '^FAIL' $(MBIST_SEQUENCE_CASE)/sequence.log) -ne 1 ]; then \
		echo "the self-test sequence did not fail on altered line $$line alone"; exit 1; fi
	@echo "the self-test sequence failed on the altered line, as it must"

.PHONY: mbist-sequence mbist-sequence-case
