# Engineering change, second round (stage 5_4_eco, after eco.tcl and the routing of its nets):
# slew, setup and hold repaired once more on the extraction of the changed block, since the
# first round's figures rest on estimates for the new and moved nets. The nets to route again
# go to eco_drt.tcl as in the first round.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
csirx_eco_open 5_4_eco_r1
set block [ord::get_db_block]
csirx_eco_constraints 5_4_eco_between
set_dont_use $::env(DONT_USE_CELLS)

# the bus nets of the first round stay out of the repairs
set file [open $::env(RESULTS_DIR)/5_4_eco_bus_held.nets]
foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
        set_dont_touch [get_nets $name]
    }
}
close $file

csirx_eco_figures "after the first routing (extracted)"
csirx_eco_mark $block
csirx_eco_constant_nets $block 272e-12
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -start_incremental
csirx_eco_clock_nets $block 272e-12 2
csirx_eco_repair 5 4
csirx_eco_prepare $block 2
