# After the clock trees: register-file clock pins onto the register trees, constraints read
# again with propagated clocks, then setup and hold repair and legalization.
source flow/checks.tcl

# Each register-file clock pin joins the leaf net of the nearest flop that shared its clock
# net before the tree was built. So does any other recorded clock pin that the tree builder
# left without a net, which it has done to a clock gate (run 12); that is reported.
proc csirx_hang {inst pin net_name} {
    set pin_box [[$inst findITerm $pin] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach flop [dict get $::csirx_net_flops $net_name] {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $px) + abs($fy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]

    # A register file gets a leaf buffer of its own beside its pin, a copy of the leaf buffer
    # that drives that flop, so that it is clocked with the flop without a long leaf wire.
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[string match fakeregfile_* [[$inst getMaster] getName]] && $driver ne ""
            && [string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
        regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _ tag
        set buffer [odb::dbInst_create [ord::get_db_block] [$driver getMaster] clkbuf_$tag]
        set net [odb::dbNet_create [ord::get_db_block] clknet_$tag]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        [$inst findITerm $pin] connect $net
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        utl::info FLW 953 "[$inst getName]/$pin on its own copy of [$driver getName], beside [$best getName]"
        return
    }
    [$inst findITerm $pin] connect $leaf
    utl::info FLW 953 "[$inst getName]/$pin on [$leaf getName], [format %.1f [expr {$best_distance / 1000.0}]] um from [$best getName]"
}

set hung 0
set mended 0
foreach entry $::csirx_clock_sinks {
    lassign $entry inst pin net_name
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        continue
    }
    if {![dict exists $::csirx_net_flops $net_name]} {
        utl::error FLW 955 "cts_post.tcl: [$inst getName]/$pin is off the tree and no flop shared its clock net $net_name"
    }
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
        incr hung
    } else {
        utl::warn FLW 956 "The tree builder left [$inst getName]/$pin without a clock; it joins a leaf of $net_name"
        incr mended
    }
    csirx_hang $inst $pin $net_name
}
utl::info FLW 954 "Hung $hung register-file clock pins on the register trees; mended $mended clock pins that the tree builder had left open"

# Port budgets follow the tree: the constraints are read again with propagated clocks.
set ::clock_tree_built 1
source $::env(CSIRX_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $::env(REPORTS_DIR)/4_cts_worst_hold.rpt
csirx_check_supplies
