# Engineering change on the routed block (stage 5_4_eco), from 5_route.odb to 5_4_eco.odb
#
# What the full run leaves (a few picoseconds of setup and hold on the block's own extraction,
# slew, clock pins over the limit, inputs without a port buffer) is repaired on the routed
# database, and only the nets whose pins changed or moved are routed again, by the detailed
# router in the same session. A second round repairs hold again on the extraction of the
# changed block. The figures before, between and after are in logs/.../5_4_eco.log.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_common.tcl]

csirx_eco_extract 5_4_eco_before
csirx_eco_figures "before the change (extracted)"

remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -start_incremental
csirx_eco_mark $block

# Clock leaf nets with far sinks
# On each leaf net with a flop or gate clock pin over 55 ps at the slow corner, the sinks over
# 45 ps move behind a new buffer of the driver's master at their centre. Register files keep
# their own leaf buffers from the clock-tree stage: a trial of this stage that moved them behind
# new buffers broke hold at their address pins by 37 ps (run 16).
set index 0
dict for {net_name pins} [csirx_slow_clock_pins 55e-12] {
    set far {}
    foreach pin $pins {
        if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        lappend far $pin
    }
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
        set vertex [lindex [$pin vertices] 0]
        if {[lsearch -exact $far $pin] < 0 && max([$vertex slew rise max], [$vertex slew fall max]) > 45e-12
                && ![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend far $pin
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match BUF* $master]} {
        set master BUFx8_ASAP7_75t_SL
    }
    insert_buffer -net $net_name -load_pins $far -buffer_cell $master \
        -location [csirx_centre $far] -buffer_name eco_clk_$index -net_name eco_clknet_$index
    puts "ECO clock: $net_name, [llength $far] sinks behind eco_clk_$index ($master)"
    incr index
}

# Port buffers
# Every switching input whose load is not one buffer gets one at its port.
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0 || ([llength $loads] == 1
            && [[[lindex $loads 0] instance] liberty_cell] ne "NULL"
            && [[[[lindex $loads 0] instance] liberty_cell] is_buffer])} {
        continue
    }
    set port_box [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$port_box xMin], [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
    set y [expr {min(max([$port_box yMin], [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
    regsub -all {[][]} $name _ tag
    insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
        -buffer_name eco_port_$tag -net_name eco_port_$tag
    puts "ECO port buffer: $name"
}

# Slew, capacitance and timing
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 8 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 6
csirx_eco_figures "after the first repair (estimates on changed nets)"
csirx_eco_route $block

# Hold once more, on the extraction of the changed block
csirx_eco_extract 5_4_eco_between
csirx_eco_figures "after the first routing (extracted)"
global_route -start_incremental
csirx_eco_mark $block
repair_timing -hold -hold_margin 4
csirx_eco_route $block

# Fill, supplies and the figures of the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
csirx_eco_extract 5_4_eco_after
csirx_eco_figures "after the change (extracted)"
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
