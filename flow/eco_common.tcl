# Engineering change: extraction, figures, and routing the changed nets again
source [file join [file dirname [info script]] .. scripts wire_shapes.tcl]
source [file join [file dirname [info script]] .. scripts wire_patches.tcl]

# Extraction with the platform's rules, in a session that writes no database: extract_parasitics
# drops every patch of the detailed router's wires (run 27's ECO sessions extracted and then
# wrote the block, and sign-off found 21,371 M2 minimum-area and 24,781 V1 enclosure misses on
# the final block, run 28). flow/eco_extract.tcl calls this on a saved block, and the ECO
# sessions read its SPEF for each corner, as sign-off reads it (one SPEF read for both corners
# left fast-corner hold a few picoseconds off).
proc csirx_eco_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
}

# A saved block without constraints, as the flow's load_design reads it but for the SDC
proc csirx_eco_open {odb} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$odb.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# The extraction's SPEF for each corner, and then the constraints. The constraints come after
# the SPEF because their port delays count from the register whose clock arrives nearest the
# clock's mean (at_mean_arrival of the sign-off SDC library), which is picked when the SDC is
# read, with the delays known then: with the SDC read first (the flow's load_design), run 38's
# ECO sessions picked it on estimated wires, u_engine/e2_state[42] for clk_core, whose extracted
# clock arrives at FF 15 ps after the mean, and read +12.8 ps of hold at FF from scan_in[0] to
# the SI pin of u_engine/u_out_stage/m_axis_tdata[4], where sign-off, picking on the extraction,
# read -2.7 ps (run 39). Read in this order on the same block, the path is at -2.3 ps.
proc csirx_eco_constraints {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$spef.spef
    }
    read_sdc $::env(RESULTS_DIR)/5_route.sdc
    set_propagated_clock [all_clocks]
    foreach {clock_pin} [lsort [array names ::clock_arrival::chosen]] {
        puts "ECO: port delays of [lindex [split $clock_pin ,] 0] count from [lindex [split $clock_pin ,] 1]"
    }
}

# Register and macro clock pins whose slew at the slow corner exceeds the threshold, as a dict
# of net name to pins.
proc csirx_slow_clock_pins {threshold} {
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
        if {$slew > $threshold} {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $nets
}

proc csirx_eco_figures {label} {
    puts "ECO figures $label"
    report_worst_slack -max -digits 2
    report_tns -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -min -digits 2
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
    }
    set slow_pins 0
    dict for {net pins} [csirx_slow_clock_pins 55e-12] { incr slow_pins [llength $pins] }
    puts "  clock pins over 55 ps at the slow corner: $slow_pins"
    report_check_types -max_slew -max_capacitance -violators
}

# Constant nets: a net that carries a constant does not switch, but the timer still gives it a
# slew, and the resizer's repairs leave it. Synthesis keeps logic on a constant where a kept
# module's port is tied: the register block's synchronizer of the byte resets (u_regs/
# u_byte_reset_seen) has its reset input tied low, so one tie cell and an inverter drove its
# eight reset gates, placed at the eight ports' flops, over 212 um, and run 29's block read 347 to
# 378 ps at six of those gates' inputs, over the cells' 320 ps limit. Each load pin of a net whose
# driver carries a constant (the timer's logic value from the tie cells; the flow's constraints
# set no case analysis) and whose slow-corner slew at some load is over the threshold gets a tie
# cell of its own beside its cell, as the floorplan stage's tie repair does for nets that a tie
# cell drives; a cell left driving nothing goes. Returns the number of nets changed.
proc csirx_sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc csirx_eco_constant_nets {block threshold} {
    set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
    set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
    set db [ord::get_db]
    set changed 0
    set index 0
    set emptied {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 2} {
            continue
        }
        set value [sta::pin_sim_logic_value [csirx_sta_pin $driver]]
        if {$value ne "0" && $value ne "1"} {
            continue
        }
        set worst 0.0
        foreach iterm $loads {
            set vertex [lindex [[csirx_sta_pin $iterm] vertices] 0]
            set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
        }
        if {$worst <= $threshold} {
            continue
        }
        set master [$db findMaster [expr {$value eq "1" ? $tiehi : $tielo}]]
        set port [lindex [expr {$value eq "1" ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] 1]
        foreach iterm $loads {
            set load_inst [$iterm getInst]
            set tie [odb::dbInst_create $block $master eco_tie_$index]
            lassign [$load_inst getLocation] x y
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block eco_tie_net_$index]
            $tie_net setSigType SIGNAL
            $iterm disconnect
            $iterm connect $tie_net
            [$tie findITerm $port] connect $tie_net
            incr index
        }
        puts [format "ECO constant: %s (%s) drove %d loads, worst slew %.0f ps; each has a tie cell now" \
            [$net getName] $value [llength $loads] [expr {$worst * 1e12}]]
        lappend emptied $net
        incr changed
    }
    # the nets left with only a driver go, and with them any cell that then drives nothing
    while {[llength $emptied] > 0} {
        set next {}
        foreach net $emptied {
            set driver ""
            set load_count 0
            foreach iterm [$net getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    incr load_count
                }
            }
            if {$load_count > 0 || [llength [$net getBTerms]] > 0} {
                continue
            }
            odb::dbNet_destroy $net
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set inputs {}
            set drives 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    incr drives
                } else {
                    lappend inputs [$iterm getNet]
                }
            }
            if {$drives == 0} {
                puts "ECO constant: [$inst getName] ([[$inst getMaster] getName]) drives nothing and goes"
                odb::dbInst_destroy $inst
                lappend next {*}$inputs
            }
        }
        set emptied [lsort -unique $next]
    }
    return $changed
}

# Clock nets with slow inputs: repair_design leaves clock nets alone, and a clock net that the
# routing stage's repair left long stays slow. Run 38's block had one BUFx12f repeater
# (wire12352) driving four reg_clk leaf buffers from x 130 to 265 um along the south edge, 47 fF
# of wire, and sign-off read 448 ps at three of their inputs against the cells' 320 ps (run 39);
# the leaf step of eco.tcl only looks at register clock pins. On each net of the clock tree
# (signal type CLOCK) with an input over the threshold at the slow corner, the inputs over half
# the threshold move behind a new buffer of the driver's master (BUFx12f_ASAP7_75t_SL for a
# driver that is no buffer) halfway between the driver and their centre, so that the wire is
# cut in two; the new net is a clock net too. Returns the number of nets split.
proc csirx_eco_clock_nets {block threshold round} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            continue
        }
        set worst 0.0
        set far {}
        foreach iterm $loads {
            set pin [csirx_sta_pin $iterm]
            set vertex [lindex [$pin vertices] 0]
            set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $threshold / 2} {
                lappend far $pin
            }
        }
        if {$worst <= $threshold} {
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master]} {
            set master BUFx12f_ASAP7_75t_SL
        }
        set dbu [$block getDbUnitsPerMicron]
        lassign [[$driver getInst] getLocation] dx dy
        lassign [csirx_centre $far] cx cy
        set x [expr {($dx / double($dbu) + $cx) / 2}]
        set y [expr {($dy / double($dbu) + $cy) / 2}]
        set name eco_clk_r${round}_trunk_$split
        insert_buffer -net [$net getName] -load_pins $far -buffer_cell $master -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        # the resizer makes the names unique, so the new net is found at a moved input
        set new_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
        $new_net setSigType CLOCK
        set buffer [[lindex [$new_net getITerms] [lsearch -exact [lmap iterm [$new_net getITerms] {$iterm isOutputSignal}] 1]] getInst]
        puts [format "ECO clock net: %s, worst input slew %.0f ps; %d of its %d inputs behind %s (%s) at (%.1f, %.1f)" \
            [$net getName] [expr {$worst * 1e12}] [llength $far] [llength $loads] [$buffer getName] $master $x $y]
        incr split
    }
    return $split
}

# Output entries into the north band (bus plan, Station places: the E7 output entries stand in
# the north band above the context macros). Placement is not held to that band and leaves a few
# entry registers beside the first context macro, below the macros' top. Each entry register
# below the top of the context macros moves to the nearest free sites on a row wholly above it,
# in that row's orientation: a legal place, which the round's legalization then holds like every
# other old cell (csirx_eco_prepare locks it, and check_placement judges it). Run after the
# fillers are removed and incremental global routing has started, so that the moved cells' nets
# are routed again. Returns the number of registers moved; csirx_eco_entries_check fails the
# stage if one is still below the band.
proc csirx_eco_entry_band {block} {
    set band_bottom 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![regexp {^g_port} [$inst getName]]} {
            set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
        }
    }
    if {$band_bottom == 0} {
        error "ECO: no context macro, so no north band"
    }
    return $band_bottom
}

proc csirx_eco_entries {block} {
    set pattern {^u_engine/u_out_stage/entry\\?\[\d\\?\]\\?\[\d+\\?\]}
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp -- $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "ECO: no output entry register found"
    }
    return $found
}

proc csirx_eco_north_entries {block} {
    set dbu [$block getDbUnitsPerMicron]
    set band_bottom [csirx_eco_entry_band $block]
    set low {}
    foreach inst [csirx_eco_entries $block] {
        if {[[$inst getBBox] yMin] < $band_bottom} {
            lappend low $inst
        }
    }
    if {[llength $low] == 0} {
        puts "ECO entries: every output entry register lies in the north band"
        return 0
    }
    # rows wholly above the band's bottom, and what stands on each
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $band_bottom} {
            lappend rows $row
        }
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] <= $band_bottom} {
            continue
        }
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
                dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
                dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
    set reach [expr {20 * $dbu}]
    set moved 0
    set ::csirx_eco_entry_boxes {}
    foreach inst $low {
        lassign [$inst getLocation] x0 y0
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach row $rows {
            set row_box [$row getBBox]
            set y [$row_box yMin]
            set dy [expr {abs($y - $y0)}]
            if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
                continue
            }
            set site [[$row getSite] getWidth]
            set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            set first [expr {max(0, ($x0 - $reach - [$row_box xMin]) / $site)}]
            set last [expr {min(([$row_box xMax] - $width - [$row_box xMin]) / $site, ($x0 + $reach - [$row_box xMin]) / $site)}]
            for {set k $first} {$k <= $last} {incr k} {
                set x [expr {[$row_box xMin] + $k * $site}]
                set cost [expr {abs($x - $x0) + $dy}]
                if {$best ne "" && $cost >= [lindex $best 0]} {
                    continue
                }
                set free 1
                foreach interval $intervals {
                    lassign $interval low_x high_x
                    if {$x < $high_x && $low_x < $x + $width} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $cost $x $y [$row getOrient]]
                }
            }
        }
        if {$best eq ""} {
            error "ECO entries: no free place in the north band within 20 um of [$inst getName]"
        }
        lassign $best cost x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend ::csirx_eco_entry_boxes [$inst getBBox]
        puts [format "ECO entries: %s moves from (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr moved
    }
    puts "ECO entries: $moved of [llength [csirx_eco_entries $block]] output entry registers moved into the north band"
    return $moved
}

# Routed nets of other cells whose wire lies over a moved entry register on M1 or M2 or has a
# via there that reaches M1 or M2: the detailed router, holding such a net as special wiring,
# put the moved register's pin access on the held net's M2 track without reporting it, and
# sign-off's LVS found 17 shorts at the moved registers (run 43). Each such net is routed
# again with the changed nets, with guides over the gcells of its old wire. Returns the nets.
proc csirx_eco_nets_over_entries {block reroute} {
    set found {}
    if {![info exists ::csirx_eco_entry_boxes] || [llength $::csirx_eco_entry_boxes] == 0} {
        return $found
    }
    set margin [expr {[$block getDbUnitsPerMicron] / 10}]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $reroute [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        set over 0
        foreach shape [csirx_wire_shapes [$net getWire]] {
            lassign $shape layer via x0 y0 x1 y1
            if {$layer eq ""} {
                if {[[$via getBottomLayer] getName] ni {M1 M2}} {
                    continue
                }
            } elseif {$layer ni {M1 M2}} {
                continue
            }
            foreach box $::csirx_eco_entry_boxes {
                if {$x0 < [$box xMax] + $margin && [$box xMin] - $margin < $x1
                        && $y0 < [$box yMax] + $margin && [$box yMin] - $margin < $y1} {
                    set over 1
                    break
                }
            }
            if {$over} {
                break
            }
        }
        if {$over} {
            lappend found $net
        }
    }
    return $found
}

# Fails the stage if an output entry register lies below the north band
proc csirx_eco_entries_check {block} {
    set band_bottom [csirx_eco_entry_band $block]
    set low 0
    foreach inst [csirx_eco_entries $block] {
        if {[[$inst getBBox] yMin] < $band_bottom} {
            puts "ECO entries: [$inst getName] lies below the north band"
            incr low
        }
    }
    if {$low > 0} {
        error "ECO entries: $low output entry registers below the north band"
    }
}

# Centre of a list of pins' cells, in microns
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

# Each net's pins with their cells, places and masters: a net whose key changes is routed again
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

# Slew, capacitance, setup and hold repair of a round. The hold buffers (HB*) serve only hold
# repair: with them free, repair_design put HB1xp67 cells on long wires, and run 31's ECO stage
# left one path of port 4's tile station to the east merge station with three of them (wire21076
# in the first round, wire21093 and wire21094 in the second) where the bus plan allows two
# repeaters. The resizer clears its buffer list at each set_dont_use and unset_dont_use.
proc csirx_eco_repair {setup_margin hold_margin} {
    set_dont_use {HB*_ASAP7*}
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
    unset_dont_use {HB*_ASAP7*}
    repair_timing -hold -hold_margin $hold_margin
}

# The state before a round of edits: net keys, which nets are wired, each cell's master
proc csirx_eco_mark {block} {
    # cells that a round moves on purpose, to be legalized with the new ones
    set ::csirx_eco_moved [dict create]
    set ::csirx_keys_before [csirx_net_keys $block]
    set ::csirx_wired_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set ::csirx_wired_before [$net getName] 1
        }
    }
    set ::csirx_masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::csirx_masters_before [$inst getName] [[$inst getMaster] getName]
    }
}

# Changed nets with two or more pins and no guide
proc csirx_eco_unguided {block reroute} {
    set unguided 0
    dict for {name flag} $reroute {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getGuides]] == 0
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts "ECO: net $name has no guide"
            incr unguided
        }
    }
    return $unguided
}

# Guides of a routed net over the gcells that its wire runs through: each wire segment's gcells
# on its layer, each via's gcell on the layers below and above it. The wire is connected and
# reaches every pin, so the guides are too.
proc csirx_guides_from_wire {block net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "ECO: net [$net getName] has no wire to take guides from"
    }
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set x_origin [lindex $xs 0]
    set y_origin [lindex $ys 0]
    set die [$block getDieArea]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set boxes [dict create]
    foreach shape [csirx_wire_shapes $wire] {
        lassign $shape layer via x0 y0 x1 y1 x y
        if {$layer eq ""} {
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
            set x0 $x
            set x1 $x
            set y0 $y
            set y1 $y
        } else {
            set layers [list [[ord::get_db_tech] findLayer $layer]]
        }
        set gx0 [expr {$x_origin + (($x0 - $x_origin) / $step_x) * $step_x}]
        set gy0 [expr {$y_origin + (($y0 - $y_origin) / $step_y) * $step_y}]
        set gx1 [expr {min($x_origin + (($x1 - $x_origin) / $step_x + 1) * $step_x, [$die xMax])}]
        set gy1 [expr {min($y_origin + (($y1 - $y_origin) / $step_y + 1) * $step_y, [$die yMax])}]
        foreach tech_layer $layers {
            if {[$tech_layer getRoutingLevel] == 0} {
                continue
            }
            dict set boxes [list [$tech_layer getName] $gx0 $gy0 $gx1 $gy1] $tech_layer
        }
    }
    dict for {key tech_layer} $boxes {
        lassign $key name gx0 gy0 gx1 gy1
        odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
    }
    puts "ECO: net [$net getName] takes [dict size $boxes] guides from its wire"
}

# After a round of edits: new and resized cells legalized with every other cell held, the
# changed nets' wires destroyed and routed globally. The list of nets to route again goes to
# RESULTS_DIR/5_4_eco_r<round>.nets and the block to 5_4_eco_r<round>_repaired.odb, from which
# eco_drt.tcl routes them with every other routed net held as fixed special wiring. The detailed
# router runs in a session of its own: a second detailed_route in one session updates the
# router's design from the first instead of reading it again, so that a net held as special
# wiring in the first stays special to it (two released nets whose pins then lay outside every
# guide, DRT-0218, in the first run of this stage on run 26's block, and the same in a trial
# that routed one net and then released another).
proc csirx_eco_prepare {block round} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::csirx_masters_before $name]
                && [dict get $::csirx_masters_before $name] eq [[$inst getMaster] getName]
                && ![dict exists $::csirx_eco_moved $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set keys_after [csirx_net_keys $block]
    set reroute [dict create]
    dict for {name key} $keys_after {
        set net [$block findNet $name]
        if {[dict exists $::csirx_keys_before $name] && [dict get $::csirx_keys_before $name] eq $key
                && !([dict exists $::csirx_wired_before $name] && [$net getWire] eq "NULL")} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set reroute $name 1
    }
    global_route -end_incremental

    # A pin swap that the resizer makes and undoes leaves a net's key as it was, but its wire
    # is gone after incremental global routing, so such nets are routed again too.
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![dict exists $reroute $name]
                && [dict exists $::csirx_wired_before $name] && [$net getWire] eq "NULL"} {
            dict set reroute $name 1
        }
    }

    # Incremental global routing keeps the old route of a net whose pins stay in their gcells,
    # and a net whose guides an earlier round removed then has none (three nets in a trial of
    # the second round); the whole block is routed globally again in that case.
    if {[csirx_eco_unguided $block $reroute] > 0} {
        global_route
    }
    if {[csirx_eco_unguided $block $reroute] > 0} {
        error "ECO: changed nets without a global route"
    }
    foreach net [csirx_eco_nets_over_entries $block $reroute] {
        csirx_guides_from_wire $block $net
        odb::dbWire_destroy [$net getWire]
        dict set reroute [$net getName] 1
        puts "ECO entries: net [$net getName] lies over a moved entry register and is routed again"
    }
    set ::csirx_eco_entry_boxes {}
    puts "ECO round $round: nets to route again: [dict size $reroute]"
    set file [open $::env(RESULTS_DIR)/5_4_eco_r$round.nets w]
    foreach name [dict keys $reroute] {
        puts $file $name
    }
    close $file
    write_db $::env(RESULTS_DIR)/5_4_eco_r${round}_repaired.odb
}

# One attempt of the detailed routing of a round, in a session of its own (eco_drt.tcl): the
# round's nets, and the held nets that the attempts before named in a violation, released with
# guides over the gcells of their old wires. A violation against a held net cannot be mended
# while it is held (run 16 ended with 7 M2 shorts between routed and held nets after 46
# iterations). Returns the held nets named in this attempt's violations.
proc csirx_eco_attempt {block round attempt} {
    set reroute [dict create]
    set file [open $::env(RESULTS_DIR)/5_4_eco_r$round.nets]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} {
            dict set reroute $name 1
        }
    }
    close $file
    for {set before 1} {$before < $attempt} {incr before} {
        set file [open $::env(RESULTS_DIR)/5_4_eco_r${round}_try$before.offenders]
        set names [split [string trim [read $file]] \n]
        close $file
        foreach name $names {
            if {$name eq "" || [dict exists $reroute $name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "ECO: released net $name is not in the block"
            }
            if {$before == $attempt - 1} {
                csirx_guides_from_wire $block $net
                odb::dbWire_destroy [$net getWire]
            }
            dict set reroute $name 1
        }
    }
    if {[dict size $reroute] == 0} {
        puts "ECO round $round: no net to route"
        return {}
    }
    return [csirx_eco_detailed $block $reroute $attempt]
}

# A held net's shape near a changed net, also as an obstruction: the detailed router checks
# corner spacing against obstructions but not against special wiring. One of run 32's markers
# (M3 corner spacing between u_read_merge/net21041, routed again, and a via of the held
# g_port[4].u_port_fifo/_0021_) came back in the router's check_drc on the final block with the
# held net's shapes as obstructions, and not with them as special wiring, with or without its
# wire. The shape goes in where it touches a bin of the zone (a dict of "x y" bin indices of
# bin dbu). Each obstruction is listed in ::csirx_eco_obstructions with its net, layer and box.
proc csirx_eco_obstruct {block zone bin net layer x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {[dict exists $zone "$bx $by"]} {
                set obs [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
                lappend ::csirx_eco_obstructions \
                    [list $obs [$net getName] [$layer getName] $x0 $y0 $x1 $y1]
                return
            }
        }
    }
}

# One detailed routing of the changed nets. Every other routed net is held: its wire is copied
# into special wiring of the same shapes and the net is marked special for the detailed router,
# which then takes those shapes as fixed and builds work only where a changed net runs. Routed
# as plain nets, kept by the router's incremental mode, the held nets still made every region
# of the die a full region of work (run 24's ECO stage: a third of the first pass in 16
# minutes, 38 GB, and 978,042 violations; a trial with 20 changed nets, 10% of the pass in 18
# minutes on 4 threads), while held as special nets 20 changed nets routed clean in 4 minutes
# on 6 threads and 6.9 GB. The copy takes the wire's paths (scripts/wire_shapes.tcl) and the
# router's RECT patches (scripts/wire_patches.tcl, from a DEF of the block), and each held shape
# within 0.5 um of a changed net's guides or pins is an obstruction as well (csirx_eco_obstruct).
# Without the patches and the obstructions, sign-off's routing check found 89 markers between
# routed and held nets on run 31's final block (run 32), none of which the router had reported;
# with both, the first routing attempt of run 31's first round, redone in a scratch session,
# left only the router's own 2 shorts (36.5 GB, 17 min on 14 threads). Guides of held nets go,
# and the pin access points of the earlier routing too, since the router's writer crashed on
# them (signal 11 in updateDbAccessPoints, as in run 16). Returns the held nets named in the
# router's violations, by name or, for an obstruction, by the held shapes that touch the
# marker; any other violation stops the stage.
proc csirx_eco_detailed {block reroute attempt} {
    set tech [ord::get_db_tech]
    set held {}
    set boxes 0
    set patches [csirx_wire_patches $block $::env(REPORTS_DIR)/5_4_eco_patches.def]
    set patch_boxes 0
    # The zone for obstructions: bins of 1 um within 0.5 um of a changed net's guides or pins
    set zone [dict create]
    set dbu [$block getDbUnitsPerMicron]
    set bin $dbu
    set halo [expr {$dbu / 2}]
    dict for {name flag} $reroute {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set rects {}
        foreach guide [$net getGuides] {
            lappend rects [$guide getBox]
        }
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            lappend rects [$term getBBox]
        }
        foreach rect $rects {
            set bx1 [expr {([$rect xMax] + $halo) / $bin}]
            set by1 [expr {([$rect yMax] + $halo) / $bin}]
            for {set bx [expr {([$rect xMin] - $halo) / $bin}]} {$bx <= $bx1} {incr bx} {
                for {set by [expr {([$rect yMin] - $halo) / $bin}]} {$by <= $by1} {incr by} {
                    dict set zone "$bx $by" 1
                }
            }
        }
    }
    set ::csirx_eco_obstructions {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [csirx_wire_shapes $wire] {
            lassign $shape layer via x0 y0 x1 y1 x y
            if {$layer eq ""} {
                odb::dbSBox_create $swire $via $x $y NONE
                foreach box [$via getBoxes] {
                    csirx_eco_obstruct $block $zone $bin $net [$box getTechLayer] \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
            } else {
                odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
                csirx_eco_obstruct $block $zone $bin $net [$tech findLayer $layer] $x0 $y0 $x1 $y1
            }
            incr boxes
        }
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x0 y0 x1 y1
                odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
                csirx_eco_obstruct $block $zone $bin $net [$tech findLayer $layer] $x0 $y0 $x1 $y1
                incr patch_boxes
            }
        }
        # The wire itself is detached from the net and attached again after the router, since
        # the router's writer destroyed the wire of every special net (all 93,298 in a trial;
        # run 16's held nets lost theirs the same way).
        $net setSpecial
        $wire detach
        lappend held [list $net $wire]
    }
    set access_points 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr access_points
    }
    set indices [dict create]
    foreach inst [$block getInsts] {
        dict set indices [$inst getPinAccessIdx] 1
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $indices] {
                $master clearPinAccess $index
            }
        }
    }
    puts "ECO attempt $attempt: [dict size $reroute] nets to route, [llength $held] routed nets\
        held as special wiring ($boxes shapes, $patch_boxes patches),\
        [llength $::csirx_eco_obstructions] of their shapes near changed nets also as\
        obstructions; $access_points access points cleared"

    set drc_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    file delete -force $drc_file
    detailed_route -output_drc $drc_file -droute_end_iter 12 -verbose 1
    foreach entry $::csirx_eco_obstructions {
        odb::dbObstruction_destroy [lindex $entry 0]
    }
    set rewired 0
    foreach pair $held {
        lassign $pair net wire
        if {[$net getWire] ne "NULL"} {
            incr rewired
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
    if {$rewired > 0} {
        error "ECO: the detailed router wired $rewired held nets"
    }

    # The router's report: each violation's type line, then its sources, then its place.
    set markers 0
    set offenders [dict create]
    set others 0
    if {[file exists $drc_file]} {
        set report [open $drc_file]
        set lines [split [read $report] \n]
        close $report
        set obstructed 0
        set named 0
        foreach line $lines {
            set line [string trim $line]
            if {[string match "violation type:*" $line]} {
                incr markers
            } elseif {[string match "srcs:*" $line]} {
                set named 0
                set obstructed [string match "*obstruction:*" $line]
                foreach source [lrange [split $line " "] 1 end] {
                    if {[regexp {^net:(.+)$} $source -> name]} {
                        set net [$block findNet $name]
                        if {$net ne "NULL" && ![dict exists $reroute $name]} {
                            dict set offenders $name $net
                            set named 1
                        }
                    }
                }
            } elseif {[regexp {^bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)} $line \
                    -> mx0 my0 mx1 my1 mlayer]} {
                # An obstruction stands for a held net's shape: the held nets whose obstructions
                # touch the marker are named.
                if {$obstructed} {
                    set mx0 [expr {round($mx0 * $dbu) - 5}]
                    set my0 [expr {round($my0 * $dbu) - 5}]
                    set mx1 [expr {round($mx1 * $dbu) + 5}]
                    set my1 [expr {round($my1 * $dbu) + 5}]
                    foreach entry $::csirx_eco_obstructions {
                        lassign $entry obs name layer x0 y0 x1 y1
                        if {$layer eq $mlayer && $x0 <= $mx1 && $x1 >= $mx0 && $y0 <= $my1
                                && $y1 >= $my0} {
                            dict set offenders $name [$block findNet $name]
                            set named 1
                        }
                    }
                }
                if {!$named} {
                    incr others
                }
            }
        }
    }
    puts "ECO attempt $attempt: $markers violations, [dict size $offenders] held nets named"
    if {$markers > 0 && [dict size $offenders] == 0} {
        error "ECO: the detailed router left $markers violations that name no held net ($drc_file)"
    }
    if {$others > 0} {
        puts "ECO attempt $attempt: $others violations name no held net"
    }
    return [dict values $offenders]
}
