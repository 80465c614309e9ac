# Opaleye-CSIRX: engineering change on the routed block (stage 5_4_eco), first step: the edits,
# their legalization and global routing, from 5_route.odb to 5_4_eco_edit.odb; eco_route.tcl
# then routes the changed nets in detail and writes 5_4_eco.odb, which the final stage reads.
#
# The sign-off groups on the routed block (run 14) found misses that need no new placement or
# tree: the unbuffered scan_mode net, a few clock leaf nets with far sinks, three scan inputs
# with no port buffer, a wide engine net just over the slew limit, a handful of setup and hold
# misses of a few picoseconds, and the V7 enclosure at the south ends of the M7 supply straps
# (mended in eco_route.tcl). Only the nets whose pins changed or moved lose their wires and
# keep their guides, and only they are routed again.
#
# Timing here uses parasitics extracted from the routed wires with the platform's rules (the
# final stage's extraction) and our own constraints; nets that this stage changes carry the
# resizer's estimate until the closing extraction in eco_route.tcl. The figures before and
# after are printed in logs/.../5_4_eco.log and 5_4_eco_route.log.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco_common.tcl]

csirx_eco_extract 5_4_eco_before
csirx_eco_figures "before the change (extracted)"

# --- the database before the change ---------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Each net's pins with their cells, places and masters: a net whose key changes is routed again.
proc csirx_net_keys {block} {
    set keys [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set key {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend key "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]\
                [$inst getOrient] [[$inst getMaster] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend key "port [$bterm getName]"
        }
        dict set keys [$net getName] [lsort $key]
    }
    return $keys
}
set keys_before [csirx_net_keys $block]
# A pin swap that the resizer makes and undoes leaves a net's key as it was, but its wire is
# gone after incremental global routing (five engine nets in the fourth trial): such nets are
# routed again too.
set wired_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] 1
    }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

proc csirx_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set scale [expr {[llength $pins] * double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

# --- 1. scan_mode ----------------------------------------------------------------------------
# scan_mode reaches the bypass inverter of every reset synchronizer (26 pins across the whole
# block, 47 fF of wire) straight from its port: 0.89 ns of slew at port 7 (run 14). The flow's
# repair left it alone because the functional constraints hold scan_mode constant. It gets a
# buffer at the port and one buffer for each group of loads within 20 um of each other in x.
set scan_mode_loads [get_pins -of_objects [get_nets scan_mode] -filter "direction==input"]
set port_box [[$block findBTerm scan_mode] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
insert_buffer -net scan_mode -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [expr {$port_x / double($dbu) + 2}] [expr {$port_y / double($dbu)}]] \
    -buffer_name eco_scan_mode_root -net_name eco_scan_mode
# insert_buffer numbers the names it is given, so the new buffer is found from the port
set root [get_cells -of_objects [get_pins -of_objects [get_nets scan_mode] -filter "direction==input"]]
set trunk [get_nets -of_objects [get_pins -of_objects $root -filter "direction==output"]]
set by_x [lsort -real -index 0 [lmap pin $scan_mode_loads {
    list [lindex [csirx_centre [list $pin]] 0] $pin
}]]
set groups {}
set group {}
set group_x ""
foreach entry $by_x {
    lassign $entry x pin
    if {$group_x ne "" && $x - $group_x > 20} {
        lappend groups $group
        set group {}
        set group_x ""
    }
    if {$group_x eq ""} {
        set group_x $x
    }
    lappend group $pin
}
lappend groups $group
set index 0
foreach group $groups {
    insert_buffer -net [get_full_name $trunk] -load_pins $group -buffer_cell BUFx4_ASAP7_75t_R \
        -location [csirx_centre $group] -buffer_name eco_scan_mode_$index -net_name eco_scan_mode_$index
    incr index
}
puts "ECO scan_mode: a port buffer and $index group buffers"

# --- 2. clock leaf nets with far sinks -------------------------------------------------------
# CTS left a few leaf nets whose far sinks see 60 to 240 ps of slew at the slow corner
# (137.6 ps at TT at g_port[0].u_port_fifo/dropping, run 14; the limit is 60 ps at TT). On each
# net with a sink over 55 ps, the sinks over 45 ps move behind a new buffer of the driver's
# master, placed at their centre.
set index 0
dict for {net_name pins} [csirx_slow_clock_pins 55e-12] {
    set net [get_nets $net_name]
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set vertex [lindex [$pin vertices] 0]
        if {max([$vertex slew rise max], [$vertex slew fall max]) > 45e-12} {
            lappend far $pin
        }
    }
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match BUF* $master]} {
        set master BUFx8_ASAP7_75t_L
    }
    insert_buffer -net $net_name -load_pins $far -buffer_cell $master \
        -location [csirx_centre $far] -buffer_name eco_clk_$index -net_name eco_clknet_$index
    puts "ECO clock: $net_name, [llength $far] sinks behind eco_clk_$index ($master)"
    incr index
}

# --- 3. port buffers on the scan inputs -------------------------------------------------------
# scan_in[18] to scan_in[20] reach their chains' first flops with no buffer (run 14); every
# scan input whose load is not one buffer (hold delay cells count) gets one at its port.
foreach port [get_ports scan_in*] {
    set loads [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction==input"]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] instance] liberty_cell] is_buffer]} {
        continue
    }
    set name [get_full_name $port]
    set port_box [[$block findBTerm $name] getBBox]
    set px [$port_box xMin]
    set py [$port_box yMin]
    set core [$block getCoreArea]
    # one micron inside the core from the pin's edge
    set x [expr {min(max($px, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
    set y [expr {min(max($py, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
    regsub -all {[][]} $name _ tag
    insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
        -buffer_name eco_port_$tag -net_name eco_port_$tag
    puts "ECO port buffer: $name"
}

# --- 4. slew, capacitance and timing repair ---------------------------------------------------
# A wide engine net read 0.36 ns at sign-off (limit 0.32), and scan_out[23]'s buffer 0.33 ns:
# repair with a slew margin. Setup at the slow corner missed by 18 ps on 10 engine endpoints,
# hold by up to 6 ps on scan-input paths (run 14): repair with margins over extracted wires.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 8 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 6
csirx_eco_figures "after repair (estimates on changed nets)"

# --- 5. legalize the new and resized cells only ------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# --- 6. route the changed nets again ------------------------------------------------------------
set keys_after [csirx_net_keys $block]
set reroute [dict create]
dict for {name key} $keys_after {
    set net [$block findNet $name]
    if {[dict exists $keys_before $name] && [dict get $keys_before $name] eq $key
            && !([dict exists $wired_before $name] && [$net getWire] eq "NULL")} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set reroute $name 1
}
puts "ECO nets to route again: [dict size $reroute]"
global_route -end_incremental

# The detailed router routes every net that has guides, over the wires that it already has
# (a first trial of this stage, with the guides of all 92,030 nets kept, reached a million
# violations at 30% of its first iteration). So only the nets routed again keep guides; each
# of them with two or more pins must have some.
set pruned 0
set unguided 0
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $reroute $name] && [dict exists $wired_before $name] && [$net getWire] eq "NULL"} {
        dict set reroute $name 1
        incr dropped
    }
    set guides [$net getGuides]
    if {![dict exists $reroute $name]} {
        foreach guide $guides {
            odb::dbGuide_destroy $guide
        }
        incr pruned
    } elseif {[llength $guides] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "ECO: net [$net getName] has no guide"
        incr unguided
    }
}
puts "ECO nets whose wire was dropped with their pins unchanged: $dropped"
puts "ECO guides removed from $pruned unchanged nets; $unguided changed nets without a guide"
if {$unguided > 0} {
    error "ECO: changed nets without a global route"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb

# eco_route.tcl routes from a DEF of this database and these guides: read from the .odb, the
# detailed router crashed writing its pin access back (signal 11 in dbITerm::setAccessPoint,
# third trial of this stage). The guide file is in the global router's format, with the
# database's net names.
set guide_file [open $::env(RESULTS_DIR)/5_4_eco_edit.guide w]
foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        continue
    }
    puts $guide_file [$net getName]
    puts $guide_file "("
    foreach guide $guides {
        set box [$guide getBox]
        puts $guide_file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $guide_file ")"
}
close $guide_file
write_def $::env(RESULTS_DIR)/5_4_eco_edit.def
