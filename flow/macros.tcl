# Macro placement from the data flow
# Each port tile (W/8 wide) has its two FIFO macros at its boundaries above the byte-side strip:
# the west one flipped (FN) at the tile's west edge, the east one (N) at its east edge, so both
# face the tile's own channel and neighbouring tiles' macros stand back to back. The six context
# macros stand as three facing pairs at the quarter points of the middle row.

global dbu
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]
set tile_width [expr {$core_width / 8}]

set byte_strip 10.26
set context_channel 20.52

global m4_tracks m5_tracks site_dbu row_dbu
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]

# Rounds a core coordinate down onto the site or row grid
proc on_grid {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Register-file pins are 24 nm squares on M4 at one edge, 48 nm apart. The router needs each
# pin's centre on an M4 track (run 13: a pin between two tracks was left open) and its column
# clear of the M5 tracks (run 13: columns 0 to 8 nm from a track found no way in). Rows repeat
# against the M4 tracks every 8 rows and sites against the M5 tracks every 8 sites, so the
# macro moves at most 4 rows to the nearest row that puts its pins on tracks, and up to 7 sites
# towards its pin side to the column farthest from an M5 track.
proc track_offset {lines at} {
    set origin [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $origin}]
    set offset [expr {($at - $origin) % $pitch}]
    return [expr {min($offset, $pitch - $offset)}]
}

proc place {inst x y orient} {
    global dbu m4_tracks m5_tracks site_dbu row_dbu
    $inst setOrient $orient
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set pin [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin $iterm
            break
        }
    }

    set best_y ""
    foreach rows {0 -1 1 -2 2 -3 3 -4 4} {
        $inst setLocation $x [expr {$y + $rows * $row_dbu}]
        set box [$pin getBBox]
        if {[track_offset $m4_tracks [expr {([$box yMin] + [$box yMax]) / 2}]] == 0} {
            set best_y [expr {$y + $rows * $row_dbu}]
            break
        }
    }
    if {$best_y eq ""} {
        utl::error FLW 915 "macros.tcl: no row within four puts the pins of [$inst getName] on M4 tracks"
    }

    set step [expr {$orient eq "MY" ? $site_dbu : -$site_dbu}]
    set best_x $x
    set best_clearance -1
    for {set sites 0} {$sites < 8} {incr sites} {
        $inst setLocation [expr {$x + $sites * $step}] $best_y
        set box [$pin getBBox]
        set clearance [track_offset $m5_tracks [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$clearance > $best_clearance} {
            set best_clearance $clearance
            set best_x [expr {$x + $sites * $step}]
        }
    }
    $inst setLocation $best_x $best_y
    $inst setPlacementStatus FIRM
    utl::info FLW 916 "[$inst getName] $orient at ([expr {$best_x / $dbu}], [expr {$best_y / $dbu}]), pin column [expr {$best_clearance / $dbu}] um from an M5 track"
}

# The port a FIFO macro serves: its write clock traced back, through buffers or gates, to a byte clock pin
proc byte_port {inst} {
    set iterm [$inst findITerm wclk]
    for {set hop 0} {$hop < 8} {incr hop} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            if {[regexp {^p([0-7])_byte_clk$} [$bterm getName] -> port]} {
                return $port
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} break
    }
    utl::error FLW 911 "macros.tcl: [$inst getName] has no byte clock on wclk"
}

set fifo_macros {}
set context_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend fifo_macros [list [byte_port $inst] [$inst getName] $inst] }
        fakeregfile_128x64 { lappend context_macros [list [$inst getName] $inst] }
    }
}
if {[llength $fifo_macros] != 16 || [llength $context_macros] != 6} {
    utl::error FLW 912 "macros.tcl: found [llength $fifo_macros] FIFO and [llength $context_macros] context macros, expected 16 and 6"
}

# FIFO macros, by port and then by name
set fifo_y [on_grid [expr {$core_bottom + $byte_strip}] $core_bottom $row_height]
set fifo_macros [lsort -index 1 -dictionary $fifo_macros]
set fifo_macros [lsort -index 0 -integer $fifo_macros]
foreach {west east} $fifo_macros {
    set port [lindex $west 0]
    if {[lindex $east 0] != $port} {
        utl::error FLW 913 "macros.tcl: port $port does not have exactly two FIFO macros"
    }
    set west_inst [lindex $west 2]
    set east_inst [lindex $east 2]
    set west_x [expr {$core_left + $port * $tile_width}]
    set east_width [expr {[[$east_inst getMaster] getWidth] / $dbu}]
    set east_x [on_grid [expr {$core_left + ($port + 1) * $tile_width - $east_width}] $core_left $site_width]
    place $west_inst $west_x $fifo_y MY
    place $east_inst $east_x $fifo_y R0
}

# Context macros: the four built by one loop hold the partial output word (group B) and take the
# outer pairs, the other two (group A, packet state and residue) the centre pair by the merge stage
set context_groups {}
foreach entry $context_macros {
    dict lappend context_groups [regsub -all {\\?\[[0-9]+\\?\]} [lindex $entry 0] {}] $entry
}
set outer {}
set centre {}
dict for {key members} $context_groups {
    if {[llength $members] == 4} {
        set outer [lsort -index 0 -dictionary $members]
    } else {
        lappend centre {*}$members
    }
}
if {[llength $outer] != 4 || [llength $centre] != 2} {
    utl::error FLW 914 "macros.tcl: the context macros do not form a group of four and two others"
}
set centre [lsort -index 0 -dictionary $centre]

set context_height [expr {[[[lindex $centre 0 1] getMaster] getHeight] / $dbu}]
set context_y [on_grid [expr {$core_bottom + ($core_height - $context_height) / 2}] $core_bottom $row_height]
foreach {first second} [concat [lrange $outer 0 1] $centre [lrange $outer 2 3]] quarter {1 2 3} {
    set centre_x [expr {$core_left + $quarter * $core_width / 4}]
    set west_inst [lindex $first 1]
    set east_inst [lindex $second 1]
    set west_width [expr {[[$west_inst getMaster] getWidth] / $dbu}]
    set west_x [on_grid [expr {$centre_x - $context_channel / 2 - $west_width}] $core_left $site_width]
    set east_x [on_grid [expr {$centre_x + $context_channel / 2}] $core_left $site_width]
    place $west_inst $west_x $context_y MY
    place $east_inst $east_x $context_y R0
}
