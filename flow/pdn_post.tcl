# After the power grid: reserved tracks and checks
# The reserved tracks are blocked only now, because pdngen will not put a via next to an
# obstruction on M7, although the merged strap meets spacing.
source flow/reserved_tracks.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021), so
# they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/checks.tcl
csirx_check_supplies floorplan
csirx_check_macros
