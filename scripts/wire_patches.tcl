# The router's RECT patches of every routed net, read from a DEF of the block, for a held copy of
# routed nets in special wiring: scripts/wire_shapes.tcl walks only a wire's paths, and the wire
# decoder's rectangle cannot be read from Tcl here. The ECO stage's detailed routing calls it
# (csirx_eco_detailed in flow/eco_common.tcl).
# Writes the block to def_file, reads it back and deletes it; returns a dict of net name (as odb
# names it) to a list of {layer xMin yMin xMax yMax} in database units.
proc csirx_wire_patches {block def_file} {
    write_def $def_file
    set patches [dict create]
    set fh [open $def_file]
    set in_nets 0
    set net ""
    while {[gets $fh line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} { break }
        set line [string trim $line]
        if {[string match "- *" $line]} {
            set net [lindex [split $line " "] 1]
        }
        if {[string first RECT $line] < 0} { continue }
        if {[regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)?(?: MASK \d+)? \( (-?\d+) (-?\d+)(?: \S+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                $line -> layer x y dx1 dy1 dx2 dy2]} {
            dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    close $fh
    file delete $def_file
    return $patches
}
