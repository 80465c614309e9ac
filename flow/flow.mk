# Flow targets, included by the top Makefile and run from the project root.
# Each stage starts again from the saved result of the stage before, and runs again only when
# the content of its own inputs, or the result of the stage before, has changed.

FLOW_WORK ?= build/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_PNR ?= flow/config_pnr.mk
FLOW_CONFIG_CTS ?= flow/config_cts.mk
FLOW_CONFIG_ROUTE ?= flow/config_route.mk
FLOW_CONFIG_DRT ?= flow/config_drt.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/csirx/base
FLOW_SYNTH = $(FLOW_RESULTS)/1_synth.odb
FLOW_FLOORPLAN = $(FLOW_RESULTS)/2_floorplan.odb
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_CTS = $(FLOW_RESULTS)/4_cts.odb
FLOW_GRT = $(FLOW_RESULTS)/5_1_grt.odb
FLOW_ROUTED = $(FLOW_RESULTS)/5_route.odb
FLOW_ECO = $(FLOW_RESULTS)/5_4_eco.odb
FLOW_FINAL = $(FLOW_RESULTS)/6_final.odb
FLOW_GDS = $(FLOW_RESULTS)/6_final.gds
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# From the clock tree on, the hold delay cells HB1xp67 to HB4xp67 are free: every sensor-port
# input is timed from the byte clock at the pin with a minimum input delay of 0, so each needs
# about the byte clock tree's insertion delay of hold delay, which buffers alone gave only in
# thousands (run 12). The other weak cells stay barred, as the platform bars them.
FLOW_DONT_USE_CTS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
# synthesis and floorplan
ORFS = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE)' DESIGN_CONFIG=$(FLOW_CONFIG)
# placement, clock trees, routing and the final stage
ORFS_PNR = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE)' DESIGN_CONFIG=$(FLOW_CONFIG_PNR)
ORFS_CTS = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE_CTS)' DESIGN_CONFIG=$(FLOW_CONFIG_CTS)
ORFS_ROUTE = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE_CTS)' DESIGN_CONFIG=$(FLOW_CONFIG_ROUTE)
ORFS_DRT = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE_CTS)' DESIGN_CONFIG=$(FLOW_CONFIG_DRT)

# stage inputs
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The recipes in this file are not stage inputs: a change to them is rerun by hand.
FLOW_COMMON = $(FLOW_CONFIG) flow/csirx_flow.sdc flow/csirx_func.sdc flow/csirx_shift.sdc flow/checks.tcl
FLOW_SYNTH_INPUTS = design.json $(FLOW_RTL) $(FLOW_COMMON) flow/synth_canonicalize.tcl flow/cells_by_unit.py
FLOW_FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/pins.tcl flow/floorplan_post.tcl flow/macros.tcl \
	flow/macro_check.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_post.tcl flow/reserved_tracks.tcl flow/scan_swap.tcl
FLOW_PLACE_INPUTS = $(FLOW_COMMON) $(FLOW_CONFIG_PNR) flow/stations.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/place_post.tcl flow/layout_image.tcl
FLOW_CTS_INPUTS = $(FLOW_COMMON) $(FLOW_CONFIG_PNR) $(FLOW_CONFIG_CTS) flow/cts_pre.tcl flow/cts_post.tcl
FLOW_GRT_INPUTS = $(FLOW_COMMON) $(FLOW_CONFIG_PNR) $(FLOW_CONFIG_CTS) $(FLOW_CONFIG_ROUTE) flow/grt_pre.tcl flow/grt_post.tcl
FLOW_ROUTE_INPUTS = $(FLOW_COMMON) $(FLOW_CONFIG_PNR) $(FLOW_CONFIG_CTS) $(FLOW_CONFIG_ROUTE) $(FLOW_CONFIG_DRT) flow/route_pre.tcl
FLOW_ECO_INPUTS = $(FLOW_ROUTE_INPUTS) flow/eco.tcl flow/eco_extract.tcl flow/eco_round2.tcl flow/eco_drt.tcl flow/eco_finish.tcl flow/eco_common.tcl flow/grt_pre.tcl scripts/wire_shapes.tcl \
	scripts/wire_patches.tcl scripts/bus_report.tcl
FLOW_FINAL_INPUTS = $(FLOW_ECO_INPUTS) flow/final_pre.tcl flow/gds_wires.tcl flow/gds_wires.py

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so make compares content rather than dates.
define flow_stamp
	@mkdir -p $(FLOW_WORK)
	@cat $(2) | sha256sum > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

.PHONY: synth floorplan place cts grt route eco final FORCE
FORCE:

$(FLOW_WORK)/synth.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_SYNTH_INPUTS))

$(FLOW_WORK)/floorplan.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_WORK)/place.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_PLACE_INPUTS))

$(FLOW_WORK)/cts.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_CTS_INPUTS))

$(FLOW_WORK)/grt.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_GRT_INPUTS))

$(FLOW_WORK)/route.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_ROUTE_INPUTS))

$(FLOW_WORK)/eco.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_ECO_INPUTS))

$(FLOW_WORK)/final.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_FINAL_INPUTS))

# OpenSTA's write_sdc leaves out derates, case analysis and driving cells, so every stage
# reads our own constraints instead of the copy that the stage before wrote.
$(FLOW_SYNTH): $(FLOW_WORK)/synth.stamp
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/1_synth.sdc
	python3 flow/cells_by_unit.py $(FLOW_RESULTS)/1_2_yosys.v > $(FLOW_WORK)/cells_by_unit.txt
	cat $(FLOW_WORK)/cells_by_unit.txt

$(FLOW_FLOORPLAN): $(FLOW_SYNTH) $(FLOW_WORK)/floorplan.stamp
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/2_floorplan.sdc

$(FLOW_PLACED): $(FLOW_FLOORPLAN) $(FLOW_WORK)/place.stamp
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/scan_chains.txt
	$(ORFS_PNR) do-place

# From the tree on, clocks are propagated: each stage after it reads our constraints with
# ::clock_tree_built set, in place of the copy that the stage before wrote.
FLOW_SDC_BUILT = (echo 'set ::clock_tree_built 1'; cat $(FLOW_RESULTS)/1_2_yosys.sdc)

$(FLOW_CTS): $(FLOW_PLACED) $(FLOW_WORK)/cts.stamp
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS_CTS) do-cts
	$(FLOW_SDC_BUILT) > $(FLOW_RESULTS)/4_cts.sdc

$(FLOW_GRT): $(FLOW_CTS) $(FLOW_WORK)/grt.stamp
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS_ROUTE) do-5_1_grt
	$(FLOW_SDC_BUILT) > $(FLOW_RESULTS)/5_1_grt.sdc

$(FLOW_ROUTED): $(FLOW_GRT) $(FLOW_WORK)/route.stamp
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(ORFS_DRT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The change on the routed block: eco.tcl repairs on the block's own extraction (made by
# eco_extract.tcl in a session that writes no database, since extraction drops the router's
# patches), eco_drt.tcl
# routes the changed nets in sessions of their own (up to ECO_ATTEMPTS attempts, each releasing
# the held nets that the one before named in a violation), eco_round2.tcl repairs again on the
# extraction of the changed block, its nets are routed the same way, and eco_finish.tcl fills
# the rows and gives the figures. The final stage reads its result.
# Run 33's first round needed three attempts (6, then 1, then 0 violations against held nets);
# five leave room for a block whose routing differs a little.
ECO_ATTEMPTS = 5
# $(call eco_route,round)
eco_route = for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
		$(ORFS_DRT) RUN_SCRIPT=$(abspath flow/eco_drt.tcl) ECO_ROUND=$(1) ECO_ATTEMPT=$$attempt \
			RUN_LOG_NAME_STEM=5_4_eco_r$(1)_drt$$attempt run || exit 1; \
		test -f $(FLOW_RESULTS)/5_4_eco_r$(1).odb && break; \
		test $$attempt -lt $(ECO_ATTEMPTS) || { echo "ECO: violations against held nets remain after $(ECO_ATTEMPTS) attempts"; exit 1; }; \
	done
$(FLOW_ECO): $(FLOW_ROUTED) $(FLOW_WORK)/eco.stamp
	rm -f $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/6_*
	$(ORFS_DRT) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) ECO_ODB=5_route ECO_SPEF=5_4_eco_before \
		RUN_LOG_NAME_STEM=5_4_eco_extract_before run
	$(ORFS_DRT) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run
	$(call eco_route,1)
	$(ORFS_DRT) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) ECO_ODB=5_4_eco_r1 ECO_SPEF=5_4_eco_between \
		RUN_LOG_NAME_STEM=5_4_eco_extract_between run
	$(ORFS_DRT) RUN_SCRIPT=$(abspath flow/eco_round2.tcl) RUN_LOG_NAME_STEM=5_4_eco_round2 run
	$(call eco_route,2)
	$(ORFS_DRT) RUN_SCRIPT=$(abspath flow/eco_finish.tcl) RUN_LOG_NAME_STEM=5_4_eco_finish run
	$(FLOW_SDC_BUILT) > $(FLOW_RESULTS)/5_4_eco.sdc

# The stock final stage starts from a copy of 5_route.odb (6_1_fill, with no metal fill on this
# platform); here it starts from the changed block. The GDS then gets the database's wire ends
# that the DEF reader shortens (flow/gds_wires.py).
$(FLOW_FINAL): $(FLOW_ECO) $(FLOW_WORK)/final.stamp
	rm -f $(FLOW_RESULTS)/6_*
	cp $(FLOW_ECO) $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS_DRT) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(ORFS_DRT) do-gds
	$(ORFS_DRT) RUN_SCRIPT=$(abspath flow/gds_wires.tcl) RUN_LOG_NAME_STEM=6_2_gds_wires run
	$(PYTHON_EXE) flow/gds_wires.py $(FLOW_GDS) $(FLOW_RESULTS)/6_wires.txt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(FLOW_GDS): $(FLOW_FINAL)
	@test -f $@ || { echo "$@ is missing: run make final again after removing $(FLOW_FINAL)"; exit 1; }

# Hand-off views in build/handoff. The fast session extracts the block and writes the SPEF of
# both corners, and the slow session and the SDC sessions read it.
HANDOFF_DIR = build/handoff
HANDOFF_RUN = $(ORFS_DRT) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) RUN_SCRIPT=$(abspath flow/handoff_views.tcl)
HANDOFF_VIEWS = csirx.gds csirx.lef csirx_slow.lib csirx_fast.lib csirx_slow_early.lib csirx_fast_early.lib \
	csirx.v csirx_slow.spef csirx_fast.spef csirx_func.sdc csirx_shift.sdc bus_plan.rst
.PHONY: handoff
handoff: $(FLOW_GDS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(MAKE) --no-print-directory abstract
	$(HANDOFF_RUN) CORNERS=fast HANDOFF_EXTRACT=1 RUN_LOG_NAME_STEM=handoff_fast run
	$(HANDOFF_RUN) CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow run
	cp $(FLOW_GDS) $(HANDOFF_DIR)/csirx.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/csirx.v
	$(ORFS_DRT) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) CORNERS=slow \
		HANDOFF_MODE=func RUN_LOG_NAME_STEM=handoff_sdc_func run
	$(ORFS_DRT) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) CORNERS=slow \
		HANDOFF_MODE=shift RUN_LOG_NAME_STEM=handoff_sdc_shift run
	cp doc/bus_plan.rst $(HANDOFF_DIR)/
	@for view in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view was not written"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)

# Every view read back: the LEF abstract, netlist, SPEF and both modes' SDC by OpenROAD, the GDS
# by KLayout, and each corner's Liberty at a small top against the flat block's port figures.
# A session that fails leaves no result, which the verdict counts as a miss.
HANDOFF_CHECK = build/check_handoff
HANDOFF_READ = $(ORFS_DRT) READ_VIEWS=$(abspath $(HANDOFF_DIR)) READ_ODB=$(abspath $(FLOW_FINAL)) \
	RUN_SCRIPT=$(abspath scripts/handoff_read.tcl)
PYTHON_EXE ?= python3
# $(call handoff_read,folder,view,corners,name[,mode])
handoff_read = -$(HANDOFF_READ) READ_OUT=$(abspath $(1)) READ_VIEW=$(2) CORNERS='$(3)' READ_NAME=$(4) \
	READ_MODE=$(5) RUN_LOG_NAME_STEM=read_$(4) run > $(1)/$(4).log 2>&1
.PHONY: check-handoff check-handoff-broken
check-handoff:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(call handoff_read,$(HANDOFF_CHECK),lef,slow,lef)
	$(call handoff_read,$(HANDOFF_CHECK),netlist,slow fast,netlist)
	$(call handoff_read,$(HANDOFF_CHECK),sdc,slow,sdc_func,func)
	$(call handoff_read,$(HANDOFF_CHECK),sdc,slow,sdc_shift,shift)
	$(call handoff_read,$(HANDOFF_CHECK),flat,slow,flat_slow)
	$(call handoff_read,$(HANDOFF_CHECK),top,slow,top_slow)
	$(call handoff_read,$(HANDOFF_CHECK),flat,fast,flat_fast)
	$(call handoff_read,$(HANDOFF_CHECK),top,fast,top_fast)
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_CHECK)

# The slow Liberty with one setup arc moved by 30 ps (tests/cases), which check-handoff's port
# comparison must fail with that port named
HANDOFF_BROKEN = build/check_handoff_broken
check-handoff-broken:
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)/views
	for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BROKEN)/views/$$view; done
	rm $(HANDOFF_BROKEN)/views/csirx_slow.lib
	python3 tests/cases/liberty_arc_moved.py $(HANDOFF_DIR)/csirx_slow.lib $(HANDOFF_BROKEN)/views/csirx_slow.lib
	! $(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_BROKEN)/views HANDOFF_CHECK=$(HANDOFF_BROKEN)/read \
		check-handoff > $(HANDOFF_BROKEN)/check.out 2>&1
	grep "MISS: slow: p3_rx_byte_hs\[5\] setup rise" $(HANDOFF_BROKEN)/check.out

# Pin table, clock insertion and scan figures of the integration notes (doc/pins.rst,
# doc/clock_insertion.rst and doc/scan_chains.rst), from the final database, the hand-off SPEF
# of each corner and the scan chains of the flow
FIGURES_DIR = build/integration_figures
FIGURES_RUN = $(ORFS_DRT) FIGURES_DIR=$(abspath $(FIGURES_DIR)) FIGURES_ODB=$(abspath $(FLOW_FINAL)) \
	FIGURES_CHAINS=$(abspath $(FLOW_CHAINS)) RUN_SCRIPT=$(abspath scripts/integration_figures.tcl)
.PHONY: integration-figures
integration-figures:
	rm -rf $(FIGURES_DIR)
	mkdir -p $(FIGURES_DIR)
	$(FIGURES_RUN) CORNERS=slow FIGURES_SPEF=$(abspath $(HANDOFF_DIR))/csirx_slow.spef RUN_LOG_NAME_STEM=figures_slow run
	$(FIGURES_RUN) CORNERS=fast FIGURES_SPEF=$(abspath $(HANDOFF_DIR))/csirx_fast.spef FIGURES_WRITE=1 \
		RUN_LOG_NAME_STEM=figures_fast run

synth: $(FLOW_SYNTH)
floorplan: $(FLOW_FLOORPLAN)
place: $(FLOW_PLACED)
cts: $(FLOW_CTS)
grt: $(FLOW_GRT)
route: $(FLOW_ROUTED)
eco: $(FLOW_ECO)
final: $(FLOW_FINAL)
