# The read buses, credits and output bus of a placed or routed block against the bus plan
# Run from the project root:
#   BUS_ODB=build/flow/results/asap7/csirx/base/6_final.odb openroad -exit -no_init scripts/bus_report.tcl
# A database without routing fails, since the layers cannot be read, unless BUS_PLACED=1 asks
# for the placement figures alone.

set odb_file build/flow/results/asap7/csirx/base/6_final.odb
if {[info exists ::env(BUS_ODB)]} {
    set odb_file $::env(BUS_ODB)
}
set placed_only [expr {[info exists ::env(BUS_PLACED)] && $::env(BUS_PLACED) eq "1"}]
# Sourced by the ECO stage with its database loaded and ::csirx_bus_collect set, the script
# reads no database, collects the paths with more repeaters than planned in ::csirx_bus_over
# (label, planned count, repeaters, the path's nets from the receiver back) and returns its
# count of misses instead of exiting.
set collect [info exists ::csirx_bus_collect]
set ::csirx_bus_over {}
if {$collect} {
    set odb_file "the loaded database"
} else {
    read_db $odb_file
}
source [file join [file dirname [info script]] wire_shapes.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set misses 0

proc miss {message} {
    global misses
    puts "MISS: $message"
    incr misses
}

# Planned figures by segment: longest run, repeaters on a bit's path, longest wire between two
# drivers (runs in um), and the least share of routed length on M4 to M7 (0 where not judged)
set plan {
    tile      {run 10  repeaters 0 stretch 10  upper 0}
    merge     {run 105 repeaters 2 stretch 100 upper 50}
    engine    {run 90  repeaters 2 stretch 100 upper 50}
    credits   {run 190}
    entries   {run 90  repeaters 2 stretch 90  upper 0}
    output    {run 90  repeaters 2 stretch 90  upper 0}
    pin       {run 5   repeaters 1 stretch 5   upper 0}
}
set station_radius 10.0

proc planned {segment key} {
    global plan
    return [dict get $plan $segment $key]
}

proc registers {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp -- $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc bit_of {inst} {
    regexp {\\?\[(\d+)\\?\][^\[]*$} [$inst getName] -> bit
    return $bit
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    global dbu
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}]
}

proc pin_at {iterm} {
    return [box_centre [$iterm getBBox]]
}

proc is_register {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# Whether a sender can be reached back from a net through cells that are not registers: the
# search of paths_back enters only such nets, so that it follows a bit through any number of
# cells without walking the rest of the logic cone. reach is a dictionary of net names already
# decided, kept for one receiver.
proc reaches_sender {net senders reach_var} {
    upvar $reach_var reach
    set name [$net getName]
    if {[dict exists $reach $name]} {
        return [dict get $reach $name]
    }
    # a net under decision counts as not reaching, so that a loop ends
    dict set reach $name 0
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        set key [$driver getName]
        if {[$master isBlock]} {
            set key "$key/[[$iterm getMTerm] getName]"
        }
        if {[dict exists $senders $key]} {
            set found 1
            break
        }
        if {[is_register $master]} {
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"
                    && [reaches_sender [$input getNet] $senders reach]} {
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
    dict set reach $name $found
    return $found
}

# Paths back from a sink pin to the given senders, through any number of cells that are not
# registers. senders is a dictionary whose keys are instance names, or instance/pin names for
# macro pins. Each path is {sender hops repeaters nets}, hops being the wire lengths between
# successive drivers. Repeaters are buffers and pairs of inverters: an odd inverter restores
# the polarity of a scan flop's QN and is logic, not a repeater. A search that takes more than
# path_limit steps (BUS_PATH_LIMIT, 100000 unless set) is a miss, not a short list.
set path_limit 100000
if {[info exists ::env(BUS_PATH_LIMIT)]} {
    set path_limit $::env(BUS_PATH_LIMIT)
}
proc paths_back {sink_net sink_at senders} {
    global path_limit
    set found {}
    set reach {}
    if {![reaches_sender $sink_net $senders reach]} {
        return $found
    }
    set steps 0
    set stack [list [list $sink_net $sink_at {} {0 0} {}]]
    while {[llength $stack] > 0} {
        if {[incr steps] > $path_limit} {
            miss "search back from net [$sink_net getName] stopped after $path_limit steps"
            break
        }
        set stack [lassign $stack item]
        lassign $item net at hops repeaters nets
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [$driver getMaster]
            set from [pin_at $iterm]
            set path_hops [concat $hops [distance $from $at]]
            set key [$driver getName]
            if {[$master isBlock]} {
                set key "$key/[[$iterm getMTerm] getName]"
            }
            if {[dict exists $senders $key]} {
                lassign $repeaters buffers inverters
                lappend found [list $key $path_hops [expr {$buffers + $inverters - $inverters % 2}] $nets]
                continue
            }
            if {[is_register $master]} {
                continue
            }
            lassign $repeaters buffers inverters
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                incr buffers
            } elseif {[regexp {^INV} [$master getName]]} {
                incr inverters
            }
            set count [list $buffers $inverters]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"
                        && [reaches_sender [$input getNet] $senders reach]} {
                    lappend stack [list [$input getNet] [pin_at $input] $path_hops $count $nets]
                }
            }
        }
    }
    return $found
}

# Routed length by layer of a list of nets, added into the dictionary named by var
proc add_routed {nets var} {
    upvar $var lengths
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach shape [csirx_wire_shapes $wire] {
            lassign $shape layer via x_min y_min x_max y_max
            if {$layer eq ""} {
                continue
            }
            set dx [expr {$x_max - $x_min}]
            set dy [expr {$y_max - $y_min}]
            dict incr lengths $layer [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
}

# One segment of one bus. receivers is a list of {inst sink_net sink_at senders}, where
# senders is the dictionary of the senders of that bit; place is a command that returns ""
# when a receiver stands at its planned place and a reason when it does not.
proc segment {label name receivers expected place} {
    global dbu placed_only
    if {[llength $receivers] != $expected} {
        miss "$label: [llength $receivers] receiving registers or pins, the plan has $expected"
    }
    set largest 0.0
    set total 0.0
    set count 0
    set most_repeaters 0
    set all_repeaters 0
    set stretch 0.0
    set misplaced 0
    set nets {}
    foreach receiver $receivers {
        lassign $receiver inst sink_net sink_at senders
        if {$place ne ""} {
            set reason [{*}$place $inst]
            if {$reason ne ""} {
                if {$misplaced < 3} {
                    miss "$label: [$inst getName] $reason"
                }
                incr misplaced
            }
        }
        set paths [paths_back $sink_net $sink_at $senders]
        set reached {}
        foreach path $paths {
            lassign $path key hops repeaters path_nets
            dict set reached $key 1
            set sender_at [dict get $senders $key]
            set run [distance $sender_at $sink_at]
            set largest [expr {max($largest, $run)}]
            set total [expr {$total + $run}]
            incr count
            set most_repeaters [expr {max($most_repeaters, $repeaters)}]
            if {$repeaters > [planned $name repeaters]} {
                lappend ::csirx_bus_over [list $label [planned $name repeaters] $repeaters $path_nets]
            }
            incr all_repeaters $repeaters
            set stretch [expr {max($stretch, [tcl::mathfunc::max {*}$hops])}]
            lappend nets {*}$path_nets
        }
        if {[dict size $reached] != [dict size $senders]} {
            miss "$label: [dict size $reached] of [dict size $senders] senders reach [$inst getName]"
        }
    }
    if {$misplaced > 3} {
        miss "$label: [expr {$misplaced - 3}] more registers away from their planned place"
    }
    if {$count == 0} {
        miss "$label: no sender reaches a receiver"
        return
    }
    set lengths {}
    add_routed [lsort -unique $nets] lengths
    set routed 0
    set upper 0
    set layers {}
    dict for {layer length} $lengths {
        incr routed $length
        if {$layer in {M4 M5 M6 M7}} {
            incr upper $length
        }
    }
    foreach layer [lsort [dict keys $lengths]] {
        lappend layers "$layer [format %.0f [expr {100.0 * [dict get $lengths $layer] / $routed}]]%"
    }
    puts [format "%-28s %4d  run %6.1f (%3d)  mean %5.1f  repeaters %d (%d) %.2f a path  stretch %5.1f (%3d)  %s" \
        $label [llength $receivers] $largest [planned $name run] [expr {$total / $count}] \
        $most_repeaters [planned $name repeaters] [expr {double($all_repeaters) / $count}] \
        $stretch [planned $name stretch] \
        [expr {$routed == 0 ? "not routed" : "routed [format %.0f [expr {$routed / $dbu}]] um, [join $layers {, }]"}]]
    if {$largest > [planned $name run]} {
        miss "$label: longest run [format %.1f $largest] um exceeds the planned [planned $name run] um"
    }
    if {$most_repeaters > [planned $name repeaters]} {
        miss "$label: $most_repeaters repeaters on one path, the plan allows [planned $name repeaters]"
    }
    if {$stretch > [planned $name stretch]} {
        miss "$label: [format %.1f $stretch] um of wire between two drivers, the plan allows [planned $name stretch] um"
    }
    if {$routed == 0} {
        if {!$placed_only} {
            miss "$label: no routing in the database, so its layers cannot be compared"
        }
        return
    }
    foreach layer [dict keys $lengths] {
        if {$layer ni {M2 M3 M4 M5 M6 M7}} {
            miss "$label: [format %.1f [expr {[dict get $lengths $layer] / $dbu}]] um routed on $layer"
        }
    }
    set share [expr {100.0 * $upper / $routed}]
    if {$share < [planned $name upper]} {
        miss "$label: [format %.0f $share]% of its routed length on M4 to M7, the plan has at least [planned $name upper]%"
    }
}

# Floorplan figures, found as the bus plan finds them
set fifo_top 0
set context_bottom [$core yMax]
set context_top 0
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[regexp {^g_port\\?\[(\d)\\?\]\.} [$inst getName] -> port]} {
        set fifo_top [expr {max($fifo_top, [$box yMax])}]
        dict lappend macros $port $inst
    } else {
        set context_bottom [expr {min($context_bottom, [$box yMin])}]
        set context_top [expr {max($context_top, [$box yMax])}]
    }
}
dict for {port pair} $macros {
    set boxes [lsort -integer -index 0 [lmap macro $pair {list [[$macro getBBox] xMin] [[$macro getBBox] xMax]}]]
    dict set channels $port [list [lindex $boxes 0 1] [lindex $boxes 1 0]]
}
set band_y [expr {($fifo_top + $context_bottom) / 2.0}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
proc channel_centre {port} {
    global channels
    return [expr {([lindex [dict get $channels $port] 0] + [lindex [dict get $channels $port] 1]) / 2.0}]
}

# Planned places
proc in_channel {port inst} {
    global channels fifo_top
    lassign [dict get $channels $port] x_min x_max
    set box [$inst getBBox]
    if {[$box xMin] < $x_min || [$box xMax] > $x_max || [$box yMax] > $fifo_top} {
        return "lies outside port $port's channel"
    }
    return ""
}
proc near {point inst} {
    global station_radius
    set away [distance $point [box_centre [$inst getBBox]]]
    if {$away > $station_radius} {
        return "lies [format %.1f $away] um from its planned place"
    }
    return ""
}
proc north_band {inst} {
    global context_top
    if {[[$inst getBBox] yMin] < $context_top} {
        return "lies below the north band"
    }
    return ""
}

proc d_pin {inst} {
    set iterm [$inst findITerm D]
    return [list $inst [$iterm getNet] [pin_at $iterm]]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Read buses, bus by bus
set merge_at {}
for {set half 0} {$half < 2} {incr half} {
    dict set merge_at $half [list [expr {([channel_centre [expr {4 * $half}]] + [channel_centre [expr {4 * $half + 3}]]) / 2}] $band_y]
}
set engine_at [list $centre_x $band_y]
set head {}
foreach inst [registers {^u_engine/head\\?\[\d+\\?\]}] {
    if {[bit_of $inst] < 128} {
        dict set head [bit_of $inst] $inst
    }
}
for {set port 0} {$port < 8} {incr port} {
    set half [expr {$port / 4}]
    set station {}
    foreach inst [registers "^g_port\\\\?\\\[$port\\\\?\\\]\\.u_port_fifo/rd_data\\\\?\\\["] {
        dict set station [bit_of $inst] $inst
    }
    set receivers {}
    dict for {bit inst} $station {
        set part [expr {$bit < 64 ? "low" : "high"}]
        set macro [$block findInst "g_port\\\[$port\\\].u_port_fifo/u_ram/u_ram_$part"]
        if {$macro eq "NULL"} {
            miss "port $port: no FIFO macro u_ram_$part"
            continue
        }
        set pin [$macro findITerm "rdata_out\[[expr {$bit % 64}]\]"]
        lappend receivers [concat [d_pin $inst] [list [dict create "[$macro getName]/[[$pin getMTerm] getName]" [pin_at $pin]]]]
    }
    segment "port $port G2 macro to tile" tile $receivers 128 [list in_channel $port]

    set receivers {}
    foreach inst [registers "^u_read_merge/g_half\\\\?\\\[$half\\\\?\\\]\\.station_data\\\\?\\\["] {
        set bit [bit_of $inst]
        if {[dict exists $station $bit]} {
            set sender [dict get $station $bit]
            lappend receivers [concat [d_pin $inst] [list [dict create [$sender getName] [box_centre [$sender getBBox]]]]]
        }
    }
    segment "port $port G3 tile to merge" merge $receivers 128 [list near [dict get $merge_at $half]]
}
for {set half 0} {$half < 2} {incr half} {
    set receivers {}
    foreach inst [registers "^u_read_merge/g_half\\\\?\\\[$half\\\\?\\\]\\.station_data\\\\?\\\["] {
        set bit [bit_of $inst]
        if {[dict exists $head $bit]} {
            set receiver [dict get $head $bit]
            lappend receivers [concat [d_pin $receiver] [list [dict create [$inst getName] [box_centre [$inst getBBox]]]]]
        }
    }
    set ports "[expr {4 * $half}]-[expr {4 * $half + 3}]"
    segment "ports $ports G4 merge to E0" engine $receivers 128 [list near $engine_at]
}

# Credits: each tile's port_avail to the arbiter's registers
set arbiter [registers {^u_arbiter/}]
for {set port 0} {$port < 8} {incr port} {
    set avail [registers "^g_port\\\\?\\\[$port\\\\?\\\]\\.u_port_fifo/port_avail\\\\?\\\["]
    if {[llength $avail] != 7 || [llength $arbiter] == 0} {
        miss "port $port credits: [llength $avail] port_avail registers and [llength $arbiter] arbiter registers"
        continue
    }
    set largest 0.0
    set misplaced 0
    foreach inst $avail {
        if {[in_channel $port $inst] ne ""} {
            incr misplaced
        }
        foreach receiver $arbiter {
            set largest [expr {max($largest, [distance [box_centre [$inst getBBox]] [box_centre [$receiver getBBox]]])}]
        }
    }
    if {$misplaced > 0} {
        miss "port $port credits: $misplaced port_avail registers lie outside the channel"
    }
    puts [format "%-28s %4d  run %6.1f (%3d) to the farthest of %d arbiter registers" \
        "port $port credits" [llength $avail] $largest [planned credits run] [llength $arbiter]]
    if {$largest > [planned credits run]} {
        miss "port $port credits: longest run [format %.1f $largest] um exceeds the planned [planned credits run] um"
    }
}
set pitch [expr {([$core xMax] - [$core xMin]) / 8.0}]
set outside 0
foreach inst $arbiter {
    set box [$inst getBBox]
    if {abs([lindex [box_centre $box] 0] - $centre_x) > $pitch || [$box yMax] > $context_bottom} {
        incr outside
    }
}
if {$outside > 0} {
    miss "credits: $outside of [llength $arbiter] arbiter registers lie beyond a tile pitch of the centre line or above the context macros' bottom"
}

# Output bus
set word {}
foreach inst [registers {^u_engine/u_out_pack/(?:e6_word|word_data)\\?\[}] {
    dict set word [bit_of $inst] $inst
}
set entries [registers {^u_engine/u_out_stage/entry\\?\[\d\\?\]\\?\[\d+\\?\]}]
set depth [llength [lsort -unique [lmap inst $entries {regexp {entry\\?\[(\d)} [$inst getName] -> entry; set entry}]]]
set receivers {}
set by_bit {}
foreach inst $entries {
    set bit [bit_of $inst]
    if {$bit < 256} {
        dict lappend by_bit $bit $inst
        if {[dict exists $word $bit]} {
            set sender [dict get $word $bit]
            lappend receivers [concat [d_pin $inst] [list [dict create [$sender getName] [box_centre [$sender getBBox]]]]]
        }
    }
}
segment "output packer to entries" entries $receivers [expr {256 * max($depth, 2)}] north_band

set receivers {}
set out_reg {}
foreach inst [registers {^u_engine/u_out_stage/m_axis_tdata\\?\[}] {
    set bit [bit_of $inst]
    dict set out_reg $bit $inst
    set senders {}
    if {[dict exists $by_bit $bit]} {
        foreach sender [dict get $by_bit $bit] {
            dict set senders [$sender getName] [box_centre [$sender getBBox]]
        }
    }
    lappend receivers [concat [d_pin $inst] [list $senders]]
}
segment "output entries to register" output $receivers 256 north_band

set receivers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^m_axis_tdata\[(\d+)\]$} [$bterm getName] -> bit] || ![dict exists $out_reg $bit]} {
        continue
    }
    set sender [dict get $out_reg $bit]
    set at [box_centre [[lindex [$bterm getBPins] 0] getBBox]]
    lappend receivers [list $bterm [$bterm getNet] $at [dict create [$sender getName] [box_centre [$sender getBBox]]]]
}
segment "output register to pin" pin $receivers 256 ""

if {$collect} {
    return $misses
}
if {$misses > 0} {
    puts "bus_report: $misses misses against the bus plan in $odb_file"
    exit 1
}
if {$placed_only} {
    puts "bus_report: $odb_file keeps to the bus plan in places, runs and repeaters; layers not compared"
} else {
    puts "bus_report: $odb_file keeps to the bus plan"
}
