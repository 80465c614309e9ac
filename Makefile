# Opaleye-CSIRX build and check targets
SHELL := /bin/bash
SIGNOFF_CFG := signoff/csirx.toml
NUM_CORES ?= 8

.PHONY: all ci lock bench mutants xcheck check-lanes early check-floorplan check-floorplan-broken clean signoff scan-flush \
	scan-flush-broken check-routed check-routed-broken check-routed-se-broken bus-report abstract abstract-broken lef check-abstract check-abstract-broken \
	top-trial top-trial-broken top-trial-image
all: final

include flow/flow.mk
-include model/model.mk

# sign-off groups that need only the sources
lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# four-state run: no control output unknown after reset
xcheck:
	bash scripts/xcheck.sh

# the top refuses 12 pixel lanes at elaboration and accepts 16
check-lanes:
	bash scripts/check_lanes.sh

# constraints and taps on the placed database
early: $(FLOW_PLACED)
	signoff run $(SIGNOFF_CFG) --early $(FLOW_PLACED) --out build/signoff/early

# the placed design against the floorplan and scan targets
check-floorplan: $(FLOW_PLACED)
	CHECK_ODB=$(FLOW_PLACED) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# the placed design with one register file moved 12 nm off the M4 tracks (tests/cases), which
# check-floorplan must fail with that macro named
check-floorplan-broken: $(FLOW_PLACED)
	PLANT_IN=$(FLOW_PLACED) PLANT_OUT=build/check_floorplan_broken.odb \
		openroad -exit -no_init tests/cases/macro_off_track.tcl
	! CHECK_ODB=build/check_floorplan_broken.odb openroad -exit -no_init -threads 4 \
		scripts/check_floorplan.tcl > build/check_floorplan_broken.out 2>&1
	grep "MISS: g_port.*u_ram_low has .* pins off the M4 tracks" build/check_floorplan_broken.out

# everything that CI runs, with a closing count
ci:
	bash scripts/ci.sh

# Sign-off of the routed block: the flow to GDS, the hand-off views (the command holds the
# committed abstract equal to the one built), our own checks of what the command does not
# measure, then every check of the command. SIGNOFF_OUT and SIGNOFF_ARGS (such as --record)
# may be given on the command line.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_ARGS ?=
FLOW_CHAINS = $(FLOW_RESULTS)/scan_chains.txt

# shift through every chain of the final netlist
scan-flush: $(FLOW_FINAL)
	python3 scripts/scan_flush.py $(FLOW_RESULTS)/6_final.v $(FLOW_CHAINS) build/scan_flush

# the same with chain 18 cut in the middle, which must fail on that chain alone
scan-flush-broken: $(FLOW_FINAL)
	python3 scripts/scan_flush.py $(FLOW_RESULTS)/6_final.v $(FLOW_CHAINS) build/scan_flush_broken --break 18

# the routed block against the floorplan, scan, layer and threshold-voltage targets
check-routed: $(FLOW_FINAL)
	CHECK_ODB=$(FLOW_FINAL) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# the routed block with a signal wire planted on a reserved M7 track (tests/cases), which
# check-routed must fail with that wire named
check-routed-broken: $(FLOW_FINAL)
	PLANT_IN=$(FLOW_FINAL) PLANT_OUT=build/check_routed_broken.odb \
		openroad -exit -no_init tests/cases/reserved_wire.tcl
	! CHECK_ODB=build/check_routed_broken.odb openroad -exit -no_init -threads 4 \
		scripts/check_floorplan.tcl > build/check_routed_broken.out 2>&1
	grep "MISS: signal net planted_reserved_wire has an M7 shape" build/check_routed_broken.out

# the routed block with one scan flop's SE pin behind a planted inverter (tests/cases), which
# check-routed must fail with that flop named
check-routed-se-broken: $(FLOW_FINAL)
	PLANT_IN=$(FLOW_FINAL) PLANT_OUT=build/check_routed_se_broken.odb \
		openroad -exit -no_init tests/cases/se_cut.tcl > build/check_routed_se_broken.plant 2>&1
	! CHECK_ODB=build/check_routed_se_broken.odb openroad -exit -no_init -threads 4 \
		scripts/check_floorplan.tcl > build/check_routed_se_broken.out 2>&1
	grep -F "$$(sed -n 's/^planted: \(.*\) SE behind .*/\1/p' build/check_routed_se_broken.plant) SE is not driven from scan_en" \
		build/check_routed_se_broken.out

# the routed read and output buses against the bus plan
bus-report: $(FLOW_FINAL)
	BUS_ODB=$(FLOW_FINAL) openroad -exit -no_init -threads 4 scripts/bus_report.tcl

# LEF abstract of the routed block, with the reserved M7 tracks left open
abstract: $(FLOW_FINAL)
	mkdir -p $(HANDOFF_DIR)
	ABSTRACT_ODB=$(FLOW_FINAL) ABSTRACT_LEF=$(HANDOFF_DIR)/csirx.lef openroad -exit -no_init flow/abstract_lef.tcl

# the committed abstract, which the routing trial reads, made again from the routed block
lef: abstract
	cp $(HANDOFF_DIR)/csirx.lef lef/csirx.lef

# the routed block with an M7 shape planted on a reserved track in one pin (tests/cases), for
# which the abstract must stop with that pin named
abstract-broken: $(FLOW_FINAL)
	PLANT_IN=$(FLOW_FINAL) PLANT_OUT=build/abstract_broken.odb openroad -exit -no_init \
		tests/cases/pin_on_track.tcl > build/abstract_broken.plant 2>&1
	name=$$(sed -n 's/^planted: pin \(.*\) on M7 .*/\1/p' build/abstract_broken.plant) && \
	! ABSTRACT_ODB=build/abstract_broken.odb ABSTRACT_LEF=build/abstract_broken.lef \
		openroad -exit -no_init flow/abstract_lef.tcl > build/abstract_broken.out 2>&1 && \
	grep -F "pin $$name on M7 lies on the reserved M7 track" build/abstract_broken.out

# the abstract against the routed block's database and GDS
check-abstract: abstract
	CHECK_LEF=$(HANDOFF_DIR)/csirx.lef CHECK_ODB=$(FLOW_FINAL) CHECK_GDS=$(FLOW_GDS) \
		openroad -python -no_splash -exit scripts/check_abstract.py

# the abstract with one reserved track covered (tests/cases), which check-abstract must fail
# with that track named
check-abstract-broken: abstract
	x=$$(python3 tests/cases/abstract_covered_track.py $(HANDOFF_DIR)/csirx.lef build/check_abstract_broken.lef) && \
	! CHECK_LEF=build/check_abstract_broken.lef CHECK_ODB=$(FLOW_FINAL) CHECK_GDS=$(FLOW_GDS) \
		openroad -python -no_splash -exit scripts/check_abstract.py > build/check_abstract_broken.out 2>&1 && \
	grep "MISS: reserved M7 track [0-9]* (x = $$x um) is covered" build/check_abstract_broken.out

# chip-level routing over the committed abstract: nets on every reserved track, nets around the
# block and the supply joined to the block's M9 pins
top-trial:
	TRIAL_LEF=lef/csirx.lef TRIAL_OUT=build/top_trial openroad -exit -no_init -threads 2 flow/top_trial/top_trial.tcl

# the same over the abstract with one reserved track covered, which must fail on that track's net
top-trial-broken:
	mkdir -p build
	x=$$(python3 tests/cases/abstract_covered_track.py lef/csirx.lef build/top_trial_broken.lef) && \
	! TRIAL_LEF=build/top_trial_broken.lef TRIAL_OUT=build/top_trial_broken \
		openroad -exit -no_init -threads 2 flow/top_trial/top_trial.tcl > build/top_trial_broken.out 2>&1 && \
	grep "MISS: track_[0-9]* at x = $$x um of the block" build/top_trial_broken.out

top-trial-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=build/top_trial/top.odb IMAGE_PNG=runs/top_trial.png IMAGE_SUPPLY=1 \
		openroad -gui -no_splash -exit flow/layout_image.tcl

signoff: $(FLOW_GDS)
	status=0; \
	$(MAKE) -s handoff || status=1; \
	$(MAKE) -s scan-flush || status=1; \
	$(MAKE) -s scan-flush-broken || status=1; \
	$(MAKE) -s check-routed || status=1; \
	$(MAKE) -s check-routed-broken || status=1; \
	$(MAKE) -s bus-report || status=1; \
	signoff run $(SIGNOFF_CFG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/ci
