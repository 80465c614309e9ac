# Clock insertion, spread and leaf slew per clock, and hold cells per clock, at the slow corner
# Run inside the flow's harness (make ... RUN_SCRIPT=scripts/clock_report.tcl run), with
# CLOCK_ODB a stage's database in the results folder. CLOCK_SPEF names a slow-corner SPEF of a
# routed block; without it the wires are estimated from placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_ODB) 1_synth.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CSIRX_FLOW_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner slow $::env(CLOCK_SPEF)
    set wires "extracted ($::env(CLOCK_SPEF))"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement, clock wires on M5"
}
set out $::env(CLOCK_REPORT)
set report [open $out w]
puts $report "# [file tail $::env(CLOCK_ODB)], wires $wires, slow corner, times in ps"

# Sinks by clock
set sinks {}
set unclocked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]} {
        set kind flop
        set pins {CLK}
    } elseif {[string match ICG* $master]} {
        set kind gate
        set pins {CLK}
    } elseif {[string match fakeregfile_* $master]} {
        set kind macro
        set pins {wclk rclk}
    } else {
        continue
    }
    foreach pin_name $pins {
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            incr unclocked
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} {
            incr unclocked
            continue
        }
        set arrival [expr {[$path arrival] * 1e12}]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        dict lappend sinks $clock [list $kind $arrival $slew [$inst getName]/$pin_name]
    }
}

# Hold cells: the flow names them hold*; each is counted under the clock of the first register
# or macro found in its fanout, searched breadth first through up to six cells
proc csirx_output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc csirx_clock_of {inst} {
    foreach clock_pin {CLK wclk rclk} {
        set pin [get_pins -quiet "[$inst getName]/$clock_pin"]
        if {$pin ne "" && [llength [get_property $pin clocks]] == 1} {
            return [get_name [lindex [get_property $pin clocks] 0]]
        }
    }
    return ""
}

set hold_cells {}
set hold_total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr hold_total
    set clock other
    set front [csirx_output_nets $inst]
    for {set level 0} {$level < 6 && $clock eq "other" && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set found [csirx_clock_of $load]
                if {$found ne ""} {
                    set clock $found
                    break
                }
                lappend next {*}[csirx_output_nets $load]
            }
            if {$clock ne "other"} {
                break
            }
        }
        set front [lrange $next 0 200]
    }
    dict incr hold_cells $clock
}

puts $report [format "%-14s %6s %6s %8s %8s %7s %7s %7s %7s %8s %8s %6s" clock sinks gates \
    gate_min gate_max min mean max spread over_60 slew_max hold]
foreach clock [lsort [dict keys $sinks]] {
    set entries [dict get $sinks $clock]
    set register_arrivals {}
    set gate_max 0
    set gate_min 1e9
    set gates 0
    set slew_max 0
    set slow_pins 0
    foreach entry $entries {
        lassign $entry kind arrival slew name
        if {$kind eq "gate"} {
            incr gates
            set gate_max [expr {max($gate_max, $arrival)}]
            set gate_min [expr {min($gate_min, $arrival)}]
            continue
        }
        lappend register_arrivals $arrival
        set slew_max [expr {max($slew_max, $slew)}]
        if {$slew > 60.0} {
            incr slow_pins
        }
    }
    set count [llength $register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / $count}]
    set spread 0
    set far 0
    foreach arrival $register_arrivals {
        set spread [expr {max($spread, abs($arrival - $mean))}]
        if {abs($arrival - $mean) > 60.0} {
            incr far
        }
    }
    set hold 0
    if {[dict exists $hold_cells $clock]} {
        set hold [dict get $hold_cells $clock]
    }
    if {$gates == 0} {
        set gate_min 0
    }
    puts $report [format "%-14s %6d %6d %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %8d %8.1f %6d" $clock $count $gates \
        $gate_min $gate_max [tcl::mathfunc::min {*}$register_arrivals] $mean \
        [tcl::mathfunc::max {*}$register_arrivals] $spread $far $slew_max $hold]
    puts $report [format "%-14s slew over 60 ps: %d pins" "" $slow_pins]
}
set other 0
if {[dict exists $hold_cells other]} {
    set other [dict get $hold_cells other]
}
puts $report "hold cells: $hold_total, of which $other reach no register within six cells; clock pins without one clock: $unclocked"
puts $report "columns: sinks are flop and macro clock pins; gate_min and gate_max the earliest and latest clock-gate clock pin; spread the largest distance from the mean; over_60 the sinks more than 60 ps from the mean"
close $report
puts [exec cat $out]
