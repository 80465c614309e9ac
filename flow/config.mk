# Opaleye-CSIRX on ASAP7, OpenROAD-flow-scripts settings by stage
# Paths are relative to the project root, where flow/flow.mk runs the flow.

export DESIGN_NAME     = csirx
export DESIGN_NICKNAME = csirx
export PLATFORM        = asap7

MACRO_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS = $(MACRO_DIR)/lef/fakeregfile_64x64.lef $(MACRO_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Sources
# The macros' simulation models stay out of synthesis, which takes the kit's Liberty views as black boxes.
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/csirx_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# Macros
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops, clock buffers and tie cells are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth give slow carry chains
# at the slow corner, so both are left out and the flow's own ABC script maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The engine's step tables are constant arrays of 20,480 bits at 16 lanes, which Yosys reports
# as memories before it maps them to logic. The stock guard stops at 4,096 bits.
export SYNTH_MEMORY_MAX_BITS = 32768
export SYNTH_BLACKBOXES = csirx_clock_gate
export SYNTH_CANONICALIZE_TCL = flow/synth_canonicalize.tcl

# Floorplan
# Eight port tiles of TILE_SITES sites across and CORE_ROWS rows of 0.27 um, in a 1.08 um margin.
# 631 sites (34.074 um) by 505 rows is the outline frozen with the RTL, 2:1 at 50% from the
# frozen netlist; 575 by 460 is the starting 248.4 x 124.2 um. The floorplan document gives
# the derivation.
TILE_SITES ?= 631
CORE_ROWS ?= 505
CORE_WIDTH := $(shell python3 -c 'print(round(8 * $(TILE_SITES) * 0.054, 3))')
CORE_HEIGHT := $(shell python3 -c 'print(round($(CORE_ROWS) * 0.27, 3))')
export DIE_AREA := 0 0 $(shell python3 -c 'print(round($(CORE_WIDTH) + 2.16, 3), round($(CORE_HEIGHT) + 2.16, 3))')
export CORE_AREA := 1.08 1.08 $(shell python3 -c 'print(round($(CORE_WIDTH) + 1.08, 3), round($(CORE_HEIGHT) + 1.08, 3))')
# Our script places every pin while the floorplan is made, which also keeps the stock pin
# placer out of the placement stage.
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/macro_check.tcl
export TAPCELL_TCL = flow/taps.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_post.tcl

# Placement
# Every repair works on all violating endpoints, to a setup margin that covers the gap between
# the flow's parasitics and sign-off's extraction (after global routing the flow read -14.1 ps
# where sign-off read -18.2 ps, run 15).
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 10
# Slew and capacitance are repaired with margin (percent), since nets repaired to the limit on
# estimates ended over it on extraction (run 15), and a placement trial still read 321 ps
# against the 320 ps limit on two register-block pins.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export POST_RESIZE_TCL = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/place_post.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
