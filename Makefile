# Gibli-EQ build

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
-include tests/tests.mk
include tests/atpg.mk
-include tests/untestable.mk
include eco/eco.mk

SIGNOFF_OUT := build/signoff

# Function checks
function:
	signoff run signoff/gibli_eq.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

function-ihp:
	signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j $(THREADS) --out $(SIGNOFF_OUT)/function_ihp

# Constraints and taps before routing
early: build/gibli_eq/place.def
	signoff run signoff/gibli_eq.toml --early build/gibli_eq/place.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

early-ihp: build/gibli_eq_ihp/synth/gibli_eq.v
	signoff run signoff/gibli_eq_ihp.toml --early build/gibli_eq_ihp/synth/gibli_eq.v -j $(THREADS) --out $(SIGNOFF_OUT)/early_ihp

# Placed netlist against the RTL
equiv-placed: build/gibli_eq/place.def
	$(MAKE) equiv EQUIV_NETLIST=build/gibli_eq/place.v

# Netlist with the clock networks against the RTL, which proves the gate copies
equiv-cts: build/gibli_eq/cts.odb
	$(MAKE) equiv EQUIV_NETLIST=build/gibli_eq/cts.v

# Routed netlist after the ECO against the RTL
# Stop the search after ten minutes so that sign-off is not held up. Running out of time fails the step.
equiv-final: $(LAYOUT_DIR)/eco.odb
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final.v EQUIV_BUDGET=600

# Whole sign-off of the routed block
signoff-sky130:
	signoff run signoff/gibli_eq.toml -j $(THREADS) --out $(SIGNOFF_OUT)/gibli_eq

signoff:
	bash scripts/signoff.sh

# Continuous integration
test:
	bash scripts/ci.sh

help:
	@echo "make test       checks of every landing (function, flow through placement, equivalence, early sign-off, floorplan)"
	@echo "make signoff    every result from a clean checkout to GDS, then sign-off and the project's own checks"
	@echo "make synth | synth-ihp | floorplan | place | cts | route | finish | eco | picture"

.PHONY: function function-ihp early early-ihp equiv-placed equiv-cts equiv-final signoff signoff-sky130 test help
