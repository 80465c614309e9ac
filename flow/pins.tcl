# Pins by interface, each edge in port order at an even pitch
# South: sensor ports, north: output stream, west: register port and scan (top to bottom).

# ORFS sources this inside a procedure, so the values that place_edge reads are declared global.
global block tech dbu die_top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / $dbu}]
set core_left [expr {[$core xMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2 / $dbu}]
set tile_width [expr {$core_width / 8}]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}

# Places pins from a start point along one edge, the start snapped to the layer's track grid
proc place_edge {pins layer edge start step} {
    global block tech dbu die_top
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set lines [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
    set origin [expr {[lindex $lines 0] / $dbu}]
    set pitch [expr {([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
    set position [expr {$origin + round(($start - $origin) / $pitch) * $pitch}]
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            utl::error FLW 901 "pins.tcl: no port $pin"
        }
        switch $edge {
            south { set location [list $position 0.096] ; set size {0.024 0.192} }
            north { set location [list $position [expr {$die_top - 0.096}]] ; set size {0.024 0.192} }
            west  { set location [list 0.096 $position] ; set size {0.192 0.024} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Sensor ports: one group per tile, the byte clock in the middle of its group
set south_pitch 0.576
for {set n 0} {$n < 8} {incr n} {
    set group [list p${n}_rst_n {*}[bus p${n}_rx_byte_hs 32] {*}[bus p${n}_rx_valid_hs 4] \
        {*}[bus p${n}_rx_active_hs 4] {*}[bus p${n}_rx_sync_hs 4] {*}[bus p${n}_rx_err_sot_sync_hs 4]]
    set group [linsert $group 24 p${n}_byte_clk]
    set centre [expr {$core_left + ($n + 0.5) * $tile_width}]
    place_edge $group M5 south [expr {$centre - ([llength $group] - 1) * $south_pitch / 2}] $south_pitch
}

# Output stream: pixel lanes 0 to 7, control and clock, lanes 8 to 15
set lanes {}
for {set lane 0} {$lane < 16} {incr lane} {
    set pins {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend pins "m_axis_tdata\[$bit\]"
    }
    lappend pins "m_axis_tkeep\[[expr {2 * $lane}]\]" "m_axis_tkeep\[[expr {2 * $lane + 1}]\]"
    lappend lanes $pins
}
set user [bus m_axis_tuser 49]
set north [concat {*}[lrange $lanes 0 7] \
    m_axis_tvalid m_axis_tready m_axis_tlast [lrange $user 0 23] \
    clk_core core_rst_n [lrange $user 24 end] \
    {*}[lrange $lanes 8 15]]
set north_pitch 0.672
set centre [expr {$core_left + $core_width / 2}]
place_edge $north M5 north [expr {$centre - ([llength $north] - 1) * $north_pitch / 2}] $north_pitch

# Register port and scan, from the top down
set west [list reg_clk reg_rst_n reg_req reg_we {*}[bus reg_addr 12] {*}[bus reg_wdata 32] \
    reg_ack {*}[bus reg_rdata 32] scan_en scan_mode {*}[bus scan_in 25] {*}[bus scan_out 25]]
set west_pitch 0.768
place_edge $west M4 west [expr {$core_middle + ([llength $west] - 1) * $west_pitch / 2}] [expr {-$west_pitch}]

set placed [expr {[llength $north] + [llength $west] + 8 * 50}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    utl::error FLW 902 "pins.tcl: placed $placed pins, the block has $ports ports"
}
