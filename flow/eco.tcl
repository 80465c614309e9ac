# Engineering change on the routed block (stage 5_4_eco), from 5_route.odb to 5_4_eco.odb
#
# What the full run leaves (a few picoseconds of setup and hold on the block's own extraction,
# slew, clock pins over the limit, inputs without a port buffer) is repaired on the routed
# database, and only the nets whose pins changed or moved are routed again, by the detailed
# router in the same session. A second round repairs slew, setup and hold again on the
# extraction of the changed block. The figures before, between and after are in logs/.../5_4_eco.log.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
csirx_eco_open 5_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
csirx_eco_constraints 5_4_eco_before
set_dont_use $::env(DONT_USE_CELLS)
csirx_eco_figures "before the change (extracted)"

remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_pre.tcl]
csirx_eco_mark $block

# Bus plan: repeaters over the plan's count
# The bus report's own path search (scripts/bus_report.tcl, sourced with ::csirx_bus_collect
# set) lists every bus path with more repeaters than the bus plan allows. On each, the
# repeaters that stray farthest from the straight way between its sender and receiver go
# (remove_buffers), until the plan's count is left: in run 26 the repair at global routing
# had put three buffers on seven paths of the east merge station to the engine input, the
# middle one about 35 um south of the band that the bus runs in. The nets of those paths are
# then kept from the repairs below (set_dont_touch) and freed again at the end of the stage.
set ::csirx_bus_collect 1
source [file join [file dirname [info script]] .. scripts bus_report.tcl]
proc csirx_inst_at {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}
set bus_removed {}
set bus_held {}
foreach item $::csirx_bus_over {
    lassign $item label planned count nets
    set sink_at ""
    foreach iterm [[lindex $nets 0] getITerms] {
        if {[$iterm isInputSignal]} {
            set sink_at [csirx_inst_at [$iterm getInst]]
            break
        }
    }
    set repeaters {}
    set sender_at ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set sender_at [csirx_inst_at $inst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend repeaters $inst
            }
        }
    }
    if {$sink_at eq "" || $sender_at eq "" || [llength $repeaters] < $count - $planned} {
        error "ECO: bus path of $label: sender, receiver or repeaters not found"
    }
    set ranked {}
    foreach inst $repeaters {
        set at [csirx_inst_at $inst]
        set detour [expr {[distance $sender_at $at] + [distance $at $sink_at] - [distance $sender_at $sink_at]}]
        lappend ranked [list $detour $inst]
    }
    set going {}
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$count - $planned - 1}]] {
        set inst [lindex $entry 1]
        lappend going [$inst getName]
        if {[lsearch -exact $bus_removed [$inst getName]] < 0} {
            lappend bus_removed [$inst getName]
            puts "ECO bus: $label: [$inst getName] ([[$inst getMaster] getName]) goes, [format %.1f [lindex $entry 0]] um off the way"
        }
    }
    # The repeaters that stay move onto the straight way, evenly spaced from the sender (the
    # list runs from the receiver back), and are legalized with the new cells.
    set staying {}
    foreach inst $repeaters {
        if {[lsearch -exact $going [$inst getName]] < 0} {
            set staying [linsert $staying 0 $inst]
        }
    }
    set step 1
    foreach inst $staying {
        set share [expr {double($step) / ([llength $staying] + 1)}]
        set x [expr {int([lindex $sender_at 0] + $share * ([lindex $sink_at 0] - [lindex $sender_at 0]))}]
        set y [expr {int([lindex $sender_at 1] + $share * ([lindex $sink_at 1] - [lindex $sender_at 1]))}]
        $inst setLocation $x $y
        dict set ::csirx_eco_moved [$inst getName] 1
        puts "ECO bus: $label: [$inst getName] moves to ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]])"
        incr step
    }
    foreach net $nets {
        lappend bus_held [$net getName]
    }
}
if {[llength $bus_removed] > 0} {
    remove_buffers {*}$bus_removed
}
# the output net of a removed buffer is gone; the nets that remain are held
set bus_held_names {}
foreach name [lsort -unique $bus_held] {
    if {[$block findNet $name] ne "NULL"} {
        lappend bus_held_names $name
    }
}
foreach name $bus_held_names {
    set_dont_touch [get_nets $name]
}
# The bus step runs before incremental global routing starts: with it started, remove_buffers
# merges the global routes of the two nets and stopped on run 26's routed block with GRT-0703
# (no segment at the pin), since the guides of a routed block no longer meet every pin. The
# paths' nets lose their guides instead, so that the changed nets without one are routed
# globally again with the whole block before detailed routing (csirx_eco_route).
foreach name $bus_held_names {
    foreach guide [[$block findNet $name] getGuides] {
        odb::dbGuide_destroy $guide
    }
}
puts "ECO bus: [llength $::csirx_bus_over] paths over the plan's repeater count, [llength $bus_removed] repeaters removed, [llength $bus_held_names] nets held from the repairs"

# Constant nets with slow pins (csirx_eco_constant_nets): a tie cell beside each load, within
# the 15% slew margin that repair_design below keeps, before incremental global routing starts,
# since the new nets have no guides and a cell and its nets go (the bus step's reason above).
csirx_eco_constant_nets $block 272e-12

global_route -start_incremental

# Output entries below the north band move into it (csirx_eco_north_entries)
csirx_eco_north_entries $block

# Clock nets with slow inputs (csirx_eco_clock_nets), within the same 15% slew margin
csirx_eco_clock_nets $block 272e-12 1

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
csirx_eco_repair 8 6
csirx_eco_figures "after the first repair (estimates on changed nets)"
csirx_eco_prepare $block 1
csirx_eco_entries_check $block

# the bus nets held from the repairs, freed again by eco_finish.tcl
set file [open $::env(RESULTS_DIR)/5_4_eco_bus_held.nets w]
foreach name $bus_held_names {
    puts $file $name
}
close $file
