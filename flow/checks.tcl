# Checks that stop the flow

# Reads the constraints again and fails on any warning, such as a name that matches nothing,
# and on anything that check_setup finds
proc csirx_check_constraints {sdc_file} {
    utl::teeStringBegin
    read_sdc $sdc_file
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set report [utl::teeStringEnd]
    set problems [regexp -all -inline -line {^.*(?:STA-\d+|[Ww]arning|[Ee]rror).*$} $report]
    if {[llength $problems] > 0} {
        utl::error FLW 941 "Constraints: [llength $problems] problems in $sdc_file, first: [lindex $problems 0]"
    }
    utl::info FLW 942 "Constraints: $sdc_file read clean"
}

# Macros stay where the floorplan put them: inside the core, on the placement grid, in N or FN,
# and apart from each other
proc csirx_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
            lappend faults "$name is off the placement grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults] > 0} {
        utl::error FLW 943 "Macros: [llength $faults] faults, first: [lindex $faults 0]"
    }
    utl::info FLW 944 "Macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin is on its net, and each net's grid reaches every instance. Before placement
# only fixed instances (macros, taps) are held to the grid.
proc csirx_check_supplies {{stage placed}} {
    global_connect
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 945 "Supplies: $open supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    utl::info FLW 946 "Supplies: every supply pin is connected"
}
