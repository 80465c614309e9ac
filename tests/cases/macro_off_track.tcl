# Bad input for the macro-pin test of the floorplan check (scripts/check_floorplan.tcl): the
# placed database with one FIFO register file moved 12 nm down, where its pins lie between
# two M4 tracks, as the floorplan placed the register files before they were put on tracks.
# Run from the project root: PLANT_IN=in.odb PLANT_OUT=out.odb openroad -exit -no_init THIS
read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set macro [$block findInst {g_port\[3\].u_port_fifo/u_ram/u_ram_low}]
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - 12}]
$macro setPlacementStatus $status
puts "moved: [$macro getName] 12 nm down"
write_db $::env(PLANT_OUT)
