# Power grid
# M1 and M2 rails, M5 and M6 straps, narrow M7 straps between the reserved tracks, and M8 and
# M9 meshes, M9 being the block's supply pins. M6 reaches M8 only through the M7 straps, so
# no via lands on a reserved track.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps one track wide, VSS and VDD on the two free tracks of every fourth triple, so
# that each M6 and M8 strap has a V6 and V7 stack every 0.768 um. The offset is to the first
# strap's centre line. The straps run to the die's edges: pdngen trims a strap that stops at
# the core to its last via, and the V7 cut there would lack M7 beyond it.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_left [[$block getCoreArea] xMin]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [$m7 getWidth]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set index 1
while {[lindex $m7_tracks $index] - $m7_width / 2 < $core_left} {
    incr index 3
}
set m7_offset [expr {([lindex $m7_tracks $index] - $core_left) / $dbu}]
add_pdn_stripe -grid core -layer M7 -width [expr {$m7_width / $dbu}] -spacing [expr {($m7_pitch - $m7_width) / $dbu}] \
    -pitch [expr {12 * $m7_pitch / $dbu}] -offset $m7_offset -starts_with GROUND -extend_to_boundary

# Upper mesh
# M8 repeats M6 strap for strap, so each V6 and V7 stand on the same spot of an M7 strap and
# no current runs along the narrow M7. M9 is wide and carries the block's supply pins. Its
# pairs are centred on the core, so that the register files at the east and west edges have
# an M9 strap of each net over them. The offset is to the first strap's centre line.
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set core_width [expr {[[$block getCoreArea] dx] / $dbu}]
set m9_pairs [expr {int(($core_width - 4.8) / 10.8) + 1}]
set m9_offset [expr {round((($core_width - ($m9_pairs - 1) * 10.8 - 4.8) / 2 + 0.8) * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $m9_offset

# Vias, with cut pitches that keep the kit's via spacing above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Register files
# Five pairs of M5 straps over each register file, 1.5 um apart and centred on its 8.36 um
# width, cross every M4 supply stripe five times per net along its length and meet the core's
# M6 straps. They stand 1 um clear of the pin edge, which faces east or west by orientation.
# The halo keeps the core's rails and M5 straps out of the gaps beside the macros, where they
# would be left unconnected. It is one row above and below, half the rows' keep-out, so that
# the core's M5 straps still cross the rail of the first row beyond it.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE \
    -halo {1.08 0.27 1.08 0.27} -orient {R0 MY}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.5 -offset 1.084 -number_of_straps 5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
