# Engineering change: extraction, figures, and routing the changed nets again

# Extraction with the platform's rules, read for each corner as sign-off reads it (one SPEF
# read for both corners left fast-corner hold a few picoseconds off)
proc csirx_eco_extract {name} {
    if {![info exists ::csirx_eco_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::csirx_eco_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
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

# The state before a round of edits: net keys, which nets are wired, each cell's master
proc csirx_eco_mark {block} {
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

# After a round of edits: new and resized cells legalized with every other cell held, the
# changed nets' wires destroyed and routed globally, and the detailed router run on the
# database with guides on those nets alone. With the guides of every net kept, the router
# routed every net again over its old wires (a million violations in a trial of this stage),
# so the unchanged nets lose theirs and keep their wires.
proc csirx_eco_route {block} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::csirx_masters_before $name]
                && [dict get $::csirx_masters_before $name] eq [[$inst getMaster] getName]} {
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
    set pruned 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $reroute [$net getName]]} {
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            incr pruned
        }
    }
    puts "ECO nets to route again: [dict size $reroute]; guides removed from $pruned unchanged nets"
    if {[dict size $reroute] == 0} {
        return
    }

    set drc_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    detailed_route -output_drc $drc_file -droute_end_iter 30 -verbose 1
    set markers 0
    if {[file exists $drc_file]} {
        set report [open $drc_file]
        foreach line [split [read $report] \n] {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $report
    }
    if {$markers > 0} {
        error "ECO: the detailed router left $markers violations ($drc_file)"
    }
}
