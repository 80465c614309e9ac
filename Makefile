# Opaleye-CSIRX build and check targets
SHELL := /bin/bash
SIGNOFF_CFG := signoff/csirx.toml
NUM_CORES ?= 8

.PHONY: all ci lock bench mutants xcheck early check-floorplan clean
all: place

include flow/flow.mk
-include model/model.mk

# sign-off groups that need only the sources
lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants --out build/signoff/mutants

# four-state run: no control output unknown after reset
xcheck:
	bash scripts/xcheck.sh

# constraints and taps on the placed database
early: $(FLOW_PLACED)
	signoff run $(SIGNOFF_CFG) --early $(FLOW_PLACED) --out build/signoff/early

# the placed design against the floorplan and scan targets
check-floorplan: $(FLOW_PLACED)
	CHECK_ODB=$(FLOW_PLACED) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# everything that CI runs, with a closing count
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/signoff build/ci
