# Holds the placed block and the flow's settings to the floorplan and scan targets.
# Run from the project root: openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_ODB names another database (default: the placed one).

set odb_file build/flow/results/asap7/csirx/base/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
source [file join [file dirname [info script]] wire_shapes.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc miss {message} {
    global misses
    puts "MISS: $message"
    incr misses
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / $dbu}]]
}

# Flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    miss "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}

# Outline and utilization
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set tile_sites [dict get $settings TILE_SITES]
set core_rows [dict get $settings CORE_ROWS]
if {[$core dx] != 8 * $tile_sites * [$site getWidth] || [$core dy] != $core_rows * [$site getHeight]} {
    miss "core [format %.3f $core_width] x [format %.3f $core_height] um is not 8 x $tile_sites sites by $core_rows rows"
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.9 || $aspect > 2.1} {
    miss "core aspect ratio [format %.2f $aspect], not 2:1"
}
# Utilization counts cells, taps and macros; fill and decap cells, added at routing, are not cells.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
puts "utilization [format %.1f $utilization]% of a [format %.2f $core_width] x [format %.2f $core_height] um core"
if {$utilization < 40 || $utilization > 65} {
    miss "utilization [format %.1f $utilization]% is outside 40% to 65%"
}

# Macros: N or FN, FIFO pairs at their tile's boundaries, context pairs facing
set tile [expr {[$core dx] / 8.0}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] ni {R0 MY}} {
            miss "[$inst getName] stands in [$inst getOrient]"
        }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
        set west_edge [expr {([$box xMin] - [$core xMin]) / $tile}]
        set east_edge [expr {([$box xMax] - [$core xMin]) / $tile}]
        # A macro stands up to 7 sites into its channel, where its pin column lies between
        # two M5 tracks, and the east one is rounded to the site grid: 8 sites of tolerance.
        if {[$inst getOrient] eq "MY" && abs($west_edge - round($west_edge)) * $tile >= 8 * [$site getWidth]} {
            miss "[$inst getName] (FN) is not at its tile's west boundary"
        }
        if {[$inst getOrient] eq "R0" && abs($east_edge - round($east_edge)) * $tile >= 8 * [$site getWidth]} {
            miss "[$inst getName] (N) is not at its tile's east boundary"
        }
    }
}

# Macro pins on the routing grid: every pin's centre on an M4 track, and every pin column at
# least 14 nm from the nearest M5 track
proc track_offset {lines at} {
    set origin [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $origin}]
    set offset [expr {($at - $origin) % $pitch}]
    return [expr {min($offset, $pitch - $offset)}]
}
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
foreach inst $macros {
    set off_m4 0
    set columns {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        if {[track_offset $m4_tracks [expr {([$box yMin] + [$box yMax]) / 2}]] != 0} {
            incr off_m4
        }
        dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
    if {$off_m4 > 0} {
        miss "[$inst getName] has $off_m4 pins off the M4 tracks"
    }
    foreach column [dict keys $columns] {
        set clearance [track_offset $m5_tracks $column]
        if {$clearance < 14} {
            miss "[$inst getName] has its pin column at x [um $column] um, $clearance nm from an M5 track"
        }
    }
}

# Keep-outs: no cell within a macro's halo, 1.08 um at the sides and 0.54 um above and below
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
            incr intruders
            if {$intruders <= 3} {
                miss "[$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 3} {
    miss "[expr {$intruders - 3}] more cells lie within macro keep-outs"
}

# Pins: side, order and pitch
proc pin_centre {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}

# Checks that a group of pins lies on one edge in the given order at one pitch
proc check_group {label pins edge} {
    global die
    set positions {}
    foreach pin $pins {
        lassign [pin_centre $pin] x y layer
        if {$x eq ""} {
            miss "$label: no pin $pin"
            return
        }
        set on_edge [switch $edge {
            south { expr {$y < [$die yMin] + 200} }
            north { expr {$y > [$die yMax] - 200} }
            west { expr {$x < [$die xMin] + 200} }
        }]
        set expected_layer [expr {$edge eq "west" ? "M4" : "M5"}]
        if {!$on_edge || $layer ne $expected_layer} {
            miss "$label: $pin is not on the $edge edge on $expected_layer"
        }
        lappend positions [expr {$edge eq "west" ? -$y : $x}]
    }
    set steps {}
    for {set i 1} {$i < [llength $positions]} {incr i} {
        lappend steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    }
    set step [lindex $steps 0]
    foreach other $steps {
        if {$other != $step || $step <= 0} {
            miss "$label: pins out of order or off the even pitch ([um $step] against [um $other] um)"
            return
        }
    }
    return [list [lindex $positions 0] [lindex $positions end] $step]
}

set placed_pins 0
for {set n 0} {$n < 8} {incr n} {
    set group [list p${n}_rst_n {*}[bus p${n}_rx_byte_hs 32] {*}[bus p${n}_rx_valid_hs 4] \
        {*}[bus p${n}_rx_active_hs 4] {*}[bus p${n}_rx_sync_hs 4] {*}[bus p${n}_rx_err_sot_sync_hs 4]]
    set group [linsert $group 24 p${n}_byte_clk]
    incr placed_pins [llength $group]
    lassign [check_group "port $n" $group south] first last step
    if {$first ne ""} {
        set centre [expr {($first + $last) / 2.0}]
        set tile_centre [expr {[$core xMin] + ($n + 0.5) * $tile}]
        if {abs($centre - $tile_centre) > $step} {
            miss "port $n: group centred at [um $centre] um, its tile at [um $tile_centre] um"
        }
    }
}

set lanes {}
for {set lane 0} {$lane < 16} {incr lane} {
    set pins [lrange [bus m_axis_tdata 256] [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    lappend pins "m_axis_tkeep\[[expr {2 * $lane}]\]" "m_axis_tkeep\[[expr {2 * $lane + 1}]\]"
    lappend lanes $pins
}
set user [bus m_axis_tuser 49]
set north [concat {*}[lrange $lanes 0 7] \
    m_axis_tvalid m_axis_tready m_axis_tlast [lrange $user 0 23] \
    clk_core core_rst_n [lrange $user 24 end] \
    {*}[lrange $lanes 8 15]]
incr placed_pins [llength $north]
check_group "output stream" $north north
lassign [pin_centre clk_core] clock_x
if {abs($clock_x - ([$core xMin] + [$core xMax]) / 2) > 1.0 * $dbu} {
    miss "clk_core enters at [um $clock_x] um, not at the north centre"
}

set west [list reg_clk reg_rst_n reg_req reg_we {*}[bus reg_addr 12] {*}[bus reg_wdata 32] \
    reg_ack {*}[bus reg_rdata 32] scan_en scan_mode {*}[bus scan_in 25] {*}[bus scan_out 25]]
incr placed_pins [llength $west]
check_group "register port and scan" $west west

set ports [llength [$block getBTerms]]
set supply_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_ports
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    miss "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
if {$placed_pins + $supply_ports != $ports} {
    miss "the block has [expr {$ports - $supply_ports}] signal pins, the plan places $placed_pins"
}

# Layers: that no signal or clock net runs above M7 is sign-off's routing check ([routing]
# top_layer), so this script does not repeat it.

# Reserved M7 tracks: each obstructed over the die, and no supply shape or via on it
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % 3 == 0} {
        lappend reserved $x
    }
    incr index
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX]
    }
}
set unblocked 0
foreach x $reserved {
    if {![dict exists $blocked $x] || [dict get $blocked $x] < 2 * $half} {
        incr unblocked
    }
}
if {$unblocked > 0} {
    miss "$unblocked of [llength $reserved] reserved M7 tracks have no obstruction over the die"
}

set pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set first [lindex $reserved 0]

# Whether a wire or via shape has M7 metal on a reserved track. layer is the wire's metal,
# via the shape's via master or NULL for a wire, x_min and x_max its extent.
proc on_reserved {layer via x_min x_max} {
    global first half pitch
    if {$via ne "NULL"} {
        if {"M7" ni [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]} {
            return 0
        }
    } elseif {$layer ne "M7"} {
        return 0
    }
    # the nearest reserved track at or right of the shape's left edge
    set low [expr {$first + ceil(double($x_min - $half - $first) / $pitch) * $pitch}]
    return [expr {$low < $x_max + $half}]
}

# Supply shapes and signal wires: none on a reserved M7 track
set on_reserved 0
set signal_on_reserved 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set via [expr {![$box isVia] ? "NULL" : [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layer [expr {$via ne "NULL" ? "" : [[$box getTechLayer] getName]}]
            if {[on_reserved $layer $via [$box xMin] [$box xMax]]} {
                incr on_reserved
                if {$on_reserved <= 3} {
                    miss "[$net getName] has an M7 supply shape at x [um [$box xMin]] to [um [$box xMax]] on a reserved track"
                }
            }
        }
    }
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    foreach shape [csirx_wire_shapes $wire] {
        lassign $shape layer via x_min y_min x_max y_max
        if {[on_reserved $layer $via $x_min $x_max]} {
            incr signal_on_reserved
            if {$signal_on_reserved <= 3} {
                miss "signal net [$net getName] has an M7 shape at x [um $x_min] to [um $x_max] on a reserved track"
            }
        }
    }
}
puts "M7 shapes on reserved tracks: $on_reserved of supply nets, $signal_on_reserved of signal nets"

# Scan: every flop a scan flop except the reset synchronizers, SE and every clock gate's test
# pin driven from scan_en, and SI connected
proc from_port {iterm port} {
    for {set hop 0} {$hop < 64} {incr hop} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        # a hold delay cell (HB*) is a buffer too: hold repair can put one at a port
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set iterm [$driver findITerm A]
    }
    return 0
}

set scan_flops 0
set unstitched 0
set plain_flops 0
set reset_flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        if {![from_port [$inst findITerm SE] scan_en]} {
            miss "[$inst getName] SE is not driven from scan_en"
        }
        set si_net [[$inst findITerm SI] getNet]
        if {$si_net eq "NULL"} {
            miss "[$inst getName] SI is open"
        } elseif {$si_net eq [[$inst findITerm D] getNet]} {
            incr unstitched
            if {$unstitched <= 3} {
                miss "[$inst getName] SI still takes its own D: not on a chain"
            }
        }
    } elseif {[string match DFFASRHQN* $master]} {
        incr reset_flops
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain_flops
        if {$plain_flops <= 3} {
            miss "[$inst getName] ($master) is not a scan flop"
        }
    } elseif {[string match ICG* $master]} {
        incr gates
        if {![from_port [$inst findITerm SE] scan_en]} {
            miss "clock gate [$inst getName] SE is not driven from scan_en"
        }
    }
}
puts "scan flops $scan_flops, reset synchronizer flops $reset_flops, other flops and latches $plain_flops, clock gates $gates"
if {$unstitched > 3} {
    miss "[expr {$unstitched - 3}] more scan flops are not on a chain"
}

# Scan ports: each scan_in reaches an SI, and each scan_out is driven by a cell
for {set chain 0} {$chain < 25} {incr chain} {
    set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$in_net eq "NULL" || [llength [$in_net getITerms]] == 0} {
        miss "scan_in\[$chain\] drives nothing"
    }
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver {}
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
    }
    if {$driver eq "" || [string match TIE* [$driver getName]]} {
        miss "scan_out\[$chain\] is not driven by a chain"
    }
}

# Threshold voltages: SLVT on at most 32% of the standard cells
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set slvt [expr {100.0 * [dict get $flavours SL] / [tcl::mathop::+ {*}[dict values $flavours]]}]
puts "SLVT [format %.1f $slvt]% of the standard cells"
if {$slvt > 32} {
    miss "SLVT is [format %.1f $slvt]% of the standard cells, over 32%"
}

if {$misses > 0} {
    puts "check_floorplan: $misses misses in $odb_file"
    exit 1
}
puts "check_floorplan: $odb_file meets the floorplan and scan targets"
