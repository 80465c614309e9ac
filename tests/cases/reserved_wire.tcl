# Bad input for the reserved-track test of check-routed (scripts/check_floorplan.tcl): the
# routed database with one planted signal wire, 10 um of M7 on the first reserved track.
# Run from the project root: PLANT_IN=in.odb PLANT_OUT=out.odb openroad -exit -no_init THIS
read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
# reserved tracks are every third M7 track from the first (the floorplan document's reserved
# tracks), as check_floorplan.tcl takes them
# the first reserved track 10 um inside the core
set left [expr {[[$block getCoreArea] xMin] + 10 * [$block getDbUnitsPerMicron]}]
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % 3 == 0 && $x > $left} {
        break
    }
    incr index
}
set y [expr {[[$block getCoreArea] yMin] + 10 * [$block getDbUnitsPerMicron]}]
set net [odb::dbNet_create $block planted_reserved_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
$encoder end
puts "planted: net planted_reserved_wire, M7 at x [expr {$x / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(PLANT_OUT)
