# Bus station registers placed from the floorplan before global placement
# The hook runs inside a procedure, so the state that the procedures share is kept in a namespace.
namespace eval csirx_stations {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable site [[lindex [$block getRows] 0] getSite]
    variable site_width [$site getWidth]
    variable slot_sites 0
    variable slot_width 0
    variable blocked {}
}
set block $csirx_stations::block
set dbu $csirx_stations::dbu
set core [$block getCoreArea]

# Slots as wide as the widest scan flop
# The station flops stay fixed for the rest of the flow, but the resizer may still swap a
# fixed flop for a stronger one. Each slot has room for the widest, so no swap can overlap.
set width 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match SDFH* [$master getName]]} {
            set width [expr {max($width, [$master getWidth])}]
        }
    }
}
set site_width $csirx_stations::site_width
set csirx_stations::slot_sites [expr {($width + $site_width - 1) / $site_width}]
set csirx_stations::slot_width [expr {$csirx_stations::slot_sites * $site_width}]

# Fixed cells by row, and the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend csirx_stations::blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc csirx_stations::overlaps {intervals x_min x_max} {
    foreach interval $intervals {
        lassign $interval low high
        if {$x_min < $high && $low < $x_max} {
            return 1
        }
    }
    return 0
}

# Free slots on the rows that lie wholly inside a box, one in every spacing: {x y orient}
proc csirx_stations::slots {x_min y_min x_max y_max {spacing 1}} {
    variable block
    variable blocked
    variable site_width
    variable slot_width
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_min || [$box yMax] > $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
            continue
        }
        set y [$box yMin]
        set taken [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
        set first [expr {max(0, ($x_min - [$box xMin] + $site_width - 1) / $site_width)}]
        set x [expr {[$box xMin] + $first * $site_width}]
        set end [expr {min($x_max, [$box xMax])}]
        while {$x + $slot_width <= $end} {
            if {[overlaps $taken $x [expr {$x + $slot_width}]]} {
                incr x $site_width
            } else {
                lappend found [list $x $y [$row getOrient]]
                incr x [expr {$spacing * $slot_width}]
            }
        }
    }
    return $found
}

# Each flop in turn takes the free slot nearest its target and is fixed there.
# items are {inst x y}; returns the largest distance from target to slot in um.
proc csirx_stations::place_station {label items candidates} {
    variable blocked
    variable dbu
    variable slot_width
    set largest 0
    foreach item $items {
        lassign $item inst tx ty
        set best ""
        set best_distance 0
        foreach slot $candidates {
            lassign $slot x y
            if {[dict exists $blocked $y] && [overlaps [dict get $blocked $y] $x [expr {$x + $slot_width}]]} {
                continue
            }
            set distance [expr {abs($x + $slot_width / 2 - $tx) + abs($y - $ty)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $slot
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 991 "stations.tcl: no free slot for [$inst getName] in $label"
        }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend blocked $y [list $x [expr {$x + $slot_width}]]
        set largest [expr {max($largest, $best_distance)}]
    }
    utl::info FLW 992 "$label: [llength $items] registers fixed, at most [format %.1f [expr {double($largest) / $dbu}]] um from their targets"
}

proc csirx_stations::flops {pattern} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp -- $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lmap pair [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {lindex $pair 1}]
}

proc csirx_stations::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro pin behind a flop's D, through at most three cells
proc csirx_stations::macro_pin {inst} {
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} {
                    return $iterm
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return NULL
}

# Block pins behind a flop's output, through inverters and buffers
proc csirx_stations::port_pins {inst} {
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set pins {}
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                lappend pins [[lindex [$bterm getBPins] 0] getBBox]
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $pins
}

# Port tiles: the channel between each tile's two FIFO macros
set fifo_top 0
set channels {}
for {set port 0} {$port < 8} {incr port} {
    set pair {}
    foreach macro $macros {
        if {[regexp "^g_port\\\\?\\\[$port\\\\?\\\]\\.u_port_fifo/" [$macro getName]]} {
            lappend pair $macro
        }
    }
    if {[llength $pair] != 2} {
        utl::error FLW 993 "stations.tcl: port $port has [llength $pair] FIFO macros"
    }
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    set west [[lindex $pair 0] getBBox]
    set east [[lindex $pair 1] getBBox]
    set fifo_top [expr {max($fifo_top, [$west yMax], [$east yMax])}]
    dict set channels $port [list [$west xMax] [expr {min([$west yMin], [$east yMin])}] \
        [$east xMin] [expr {max([$west yMax], [$east yMax])}]]
}

# Middle band between the FIFO macros and the context macros
set context_bottom [$core yMax]
set context_top 0
foreach macro $macros {
    if {[string match u_engine/* [$macro getName]]} {
        set context_bottom [expr {min($context_bottom, [[$macro getBBox] yMin])}]
        set context_top [expr {max($context_top, [[$macro getBBox] yMax])}]
    }
}
set band_y [expr {($fifo_top + $context_bottom) / 2}]
set reach [expr {round(20 * $dbu)}]

# G3 tile stations beside their macro pins
# Each data flop targets its rdata_out pin. The tags, valid, first and the credit register
# port_avail target the middle of the channel at the top of the rdata_out pins.
set tile_centres {}
dict for {port channel} $channels {
    lassign $channel x_min y_min x_max y_max
    set items {}
    set pin_top $y_min
    foreach inst [csirx_stations::flops "^g_port\\\\?\\\[$port\\\\?\\\]\\.u_port_fifo/rd_data\\\\?\\\["] {
        set pin [csirx_stations::macro_pin $inst]
        if {$pin eq "NULL"} {
            utl::error FLW 994 "stations.tcl: no macro pin drives [$inst getName]"
        }
        lassign [csirx_stations::centre [$pin getBBox]] x y
        set pin_top [expr {max($pin_top, $y)}]
        lappend items [list $inst $x $y]
    }
    set x_centre [expr {($x_min + $x_max) / 2}]
    dict set tile_centres $port $x_centre
    foreach inst [csirx_stations::flops "^g_port\\\\?\\\[$port\\\\?\\\]\\.u_port_fifo/(rd_tag|rd_valid|rd_first|port_avail)"] {
        lappend items [list $inst $x_centre $pin_top]
    }
    csirx_stations::place_station "port $port tile station" $items [csirx_stations::slots $x_min $y_min $x_max $y_max]
}

# G4 merge stations, midway between the outer tiles of each half
# The merge stations and E0 take every other slot, so that the gates and the engine logic
# around them can stand among their registers rather than around a solid block.
for {set half 0} {$half < 2} {incr half} {
    set x [expr {([dict get $tile_centres [expr {4 * $half}]] + [dict get $tile_centres [expr {4 * $half + 3}]]) / 2}]
    set items {}
    foreach inst [csirx_stations::flops "^u_read_merge/g_half\\\\?\\\[$half\\\\?\\\]\\.station_"] {
        lappend items [list $inst $x $band_y]
    }
    csirx_stations::place_station "half $half merge station" $items \
        [csirx_stations::slots [expr {$x - $reach}] $fifo_top [expr {$x + $reach}] $context_bottom 2]
}

# E0 engine input on the centre line, data bits only
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set items {}
foreach inst [csirx_stations::flops {^u_engine/head\\?\[\d+\\?\]}] {
    regexp {head\\?\[(\d+)} [$inst getName] -> bit
    if {$bit < 128} {
        lappend items [list $inst $x $band_y]
    }
}
csirx_stations::place_station "engine input" $items \
    [csirx_stations::slots [expr {$x - $reach}] $fifo_top [expr {$x + $reach}] $context_bottom 2]

# Output registers under their pins
set items {}
foreach inst [csirx_stations::flops {^u_engine/u_out_stage/m_axis_}] {
    set pins [csirx_stations::port_pins $inst]
    if {[llength $pins] == 0} {
        utl::error FLW 995 "stations.tcl: [$inst getName] reaches no pin"
    }
    set sum 0
    foreach box $pins {
        incr sum [lindex [csirx_stations::centre $box] 0]
    }
    lappend items [list $inst [expr {$sum / [llength $pins]}] [$core yMax]]
}
set items [lsort -integer -index 1 $items]
csirx_stations::place_station "output register" $items \
    [csirx_stations::slots [$core xMin] [expr {[$core yMax] - 16 * [$csirx_stations::site getHeight]}] [$core xMax] [$core yMax]]
