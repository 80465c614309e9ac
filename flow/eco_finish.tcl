# Engineering change, last session (stage 5_4_eco): the bus nets are free again, fill and
# supplies, and the figures of the changed block on its extraction, to 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
csirx_eco_open 5_4_eco_r2
set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/5_4_eco_bus_held.nets]
foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
        unset_dont_touch [get_nets $name]
    }
}
close $file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
# the block is written before its extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
csirx_eco_extract 5_4_eco_after
csirx_eco_constraints 5_4_eco_after
csirx_eco_figures "after the change (extracted)"
