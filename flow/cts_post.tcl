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

# Port registers balanced
# Sign-off holds every register on a port path within 5% of the period of its clock's mean
# arrival at that clock's port registers (44.45 ps for clk_core), at every corner. The output
# stage's clock gate is cloned into three groups (cts_pre.tcl) whose trees the tree builder makes
# one level apart: on run 26's tree its registers reached 290 to 361 ps on estimated wires, and
# 252 to 380 ps at sign-off (run 28, 22 of 360 port registers over). Here the port registers
# are found by tracing from each data port through logic to the first registers (test controls
# and clock ports aside), and those more than a window ahead of their clock's mean move behind a
# new buffer on their leaf net, a leaf at a time, until each lies within the window or six rounds
# have passed. The window is 1.35% of the clock's period (12 ps for clk_core), a little over a
# quarter of sign-off's limit, since routing and extraction move the arrivals again (the spread
# grew from 71 ps on estimated wires to 128 ps at sign-off in runs 26 and 28). A later register
# cannot be made earlier this way; such are reported. On run 26's tree this took clk_core's
# port registers to 336.9 to 361.1 ps with 74 buffers in five rounds (trial in scratch).
proc csirx_port_window {clock} {
    return [expr {0.0135 * [[sta::find_clock $clock] period]}]
}
proc csirx_is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}
proc csirx_trace_back {net depth} {
    if {$depth > 12 || [dict exists $::csirx_traced "b [$net getName]"]} {
        return
    }
    dict set ::csirx_traced "b [$net getName]" 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[csirx_is_register $inst]} {
            dict set ::csirx_port_regs [$inst getName] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                csirx_trace_back [$input getNet] [expr {$depth + 1}]
            }
        }
    }
}
proc csirx_trace_forward {net depth} {
    if {$depth > 12 || [dict exists $::csirx_traced "f [$net getName]"]} {
        return
    }
    dict set ::csirx_traced "f [$net getName]" 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[csirx_is_register $inst]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                dict set ::csirx_port_regs [$inst getName] 1
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                csirx_trace_forward [$output getNet] [expr {$depth + 1}]
            }
        }
    }
}
set ::csirx_traced {}
set ::csirx_port_regs {}
set csirx_not_data {clk_core reg_clk scan_en scan_mode}
foreach n {0 1 2 3 4 5 6 7} {
    lappend csirx_not_data p${n}_byte_clk
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $csirx_not_data [$bterm getName]] >= 0 || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        csirx_trace_forward [$bterm getNet] 0
    } else {
        csirx_trace_back [$bterm getNet] 0
    }
}

# {clock {pin arrival ...}} at the slow corner
proc csirx_port_arrivals {} {
    set arrivals {}
    foreach name [dict keys $::csirx_port_regs] {
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 960 "cts_post.tcl: port register $name has no clock pin"
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            continue
        }
        dict lappend arrivals [get_name [lindex $clocks 0]] $pin [$path arrival]
    }
    return $arrivals
}
proc csirx_port_spread {arrivals} {
    dict for {clock pairs} $arrivals {
        set values [dict values $pairs]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        utl::info FLW 961 [format "%s: %d port registers, %.1f to %.1f ps, mean %.1f ps" $clock \
            [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [expr {$mean * 1e12}]]
    }
}
set arrivals [csirx_port_arrivals]
csirx_port_spread $arrivals
set port_buffers 0
for {set round 1} {$round <= 6} {incr round} {
    set leaves {}
    dict for {clock pairs} $arrivals {
        set values [dict values $pairs]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict for {pin arrival} $pairs {
            if {$arrival < $mean - [csirx_port_window $clock]} {
                dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
    }
    if {[dict size $leaves] == 0} {
        break
    }
    dict for {net_name pins} $leaves {
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]]
        insert_buffer -net $net_name -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_SL -location $location \
            -buffer_name csirx_port_clk_$port_buffers -net_name csirx_port_clknet_$port_buffers
        incr port_buffers
    }
    estimate_parasitics -placement
    set arrivals [csirx_port_arrivals]
    utl::info FLW 962 "Port registers, round $round: [dict size $leaves] leaf nets delayed"
    csirx_port_spread $arrivals
}
utl::info FLW 963 "Added $port_buffers clock buffers ahead of early port registers"
dict for {clock pairs} $arrivals {
    set values [dict values $pairs]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {pin arrival} $pairs {
        if {abs($arrival - $mean) > [csirx_port_window $clock]} {
            utl::warn FLW 964 [format "%s at %.1f ps, %+.1f ps from the mean of %s" [get_full_name $pin] \
                [expr {$arrival * 1e12}] [expr {($arrival - $mean) * 1e12}] $clock]
        }
    }
}
if {$port_buffers > 0} {
    # the budgets follow the new mean
    source $::env(CSIRX_FLOW_SDC)
    estimate_parasitics -placement
}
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
