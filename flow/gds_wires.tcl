# The routed wires' metal rectangles as the database computes them, one line each
# (layer xMin yMin xMax yMax, database units), to RESULTS_DIR/6_wires.txt, which
# flow/gds_wires.py holds the GDS to. See there for why.
source [file join [file dirname [info script]] .. scripts wire_shapes.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
set out [open $::env(RESULTS_DIR)/6_wires.txt w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [csirx_wire_shapes $wire] {
        lassign $shape layer via x0 y0 x1 y1
        if {$layer ne ""} {
            puts $out "$layer $x0 $y0 $x1 $y1"
            incr count
        }
    }
}
close $out
utl::info FLW 995 "gds_wires: $count wire rectangles of the database written"
