# Flow targets, included by the top Makefile and run from the project root.
# Each stage starts again from the saved result of the stage before, and runs again only when
# the content of its own inputs, or the result of the stage before, has changed.

FLOW_WORK ?= build/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/csirx/base
FLOW_SYNTH = $(FLOW_RESULTS)/1_synth.odb
FLOW_FLOORPLAN = $(FLOW_RESULTS)/2_floorplan.odb
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# stage inputs
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON = $(FLOW_CONFIG) flow/flow.mk flow/csirx_flow.sdc flow/csirx_func.sdc flow/csirx_shift.sdc flow/checks.tcl
FLOW_SYNTH_INPUTS = design.json $(FLOW_RTL) $(FLOW_COMMON) flow/synth_clock_gate.tcl flow/cells_by_unit.py
FLOW_FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/pins.tcl flow/floorplan_post.tcl flow/macros.tcl \
	flow/macro_check.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_post.tcl flow/reserved_tracks.tcl flow/scan_swap.tcl
FLOW_PLACE_INPUTS = $(FLOW_COMMON) flow/place_repair.tcl flow/place_post.tcl flow/layout_image.tcl

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so make compares content rather than dates.
define flow_stamp
	@mkdir -p $(FLOW_WORK)
	@cat $(2) | sha256sum > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

.PHONY: synth floorplan place FORCE
FORCE:

$(FLOW_WORK)/synth.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_SYNTH_INPUTS))

$(FLOW_WORK)/floorplan.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_WORK)/place.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_PLACE_INPUTS))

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
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) do-place

synth: $(FLOW_SYNTH)
floorplan: $(FLOW_FLOORPLAN)
place: $(FLOW_PLACED)
