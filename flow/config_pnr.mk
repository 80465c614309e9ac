# Opaleye-CSIRX on ASAP7, settings of placement
# Placement reads this file, which adds to the settings of synthesis and floorplan; the clock
# tree and routing stages read config_cts.mk and config_route.mk, which add to it in turn, so
# that a change in one reruns no stage before it.
include flow/config.mk

export PRE_GLOBAL_PLACE_TCL = flow/stations.tcl
# Scan chains are stitched by location once global placement has placed the flops.
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
