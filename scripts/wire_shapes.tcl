# The routed shapes of a net's wire, for the project's own layout scripts: a list of
# {layer via xMin yMin xMax yMax x y}, where layer is the metal's name for a wire segment and
# "" for a via, via is the via's master (tech or block via) or NULL, and x y is the path's
# point (a via's origin). This OpenROAD's dbWire
# has no getShapes in Tcl, so the wire is walked path by path.
proc csirx_wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [odb::dbWirePathShape_point_get $path_shape]
                lappend shapes [list "" $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    [$point getX] [$point getY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] NULL [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}
