# Opaleye-CSIRX: engineering change on the routed block, second step: detailed routing of the
# nets that eco.tcl changed, from 5_4_eco_edit.def and 5_4_eco_edit.guide to the routed
# 5_4_eco_routed.def, whose wiring of those nets eco_splice.py puts into the edited DEF.
#
# The design is read from the DEF that eco.tcl wrote, not from its .odb: from the .odb the
# detailed router routed the changed nets and then crashed writing its pin access back (signal
# 11 in dbITerm::setAccessPoint, third trial). Every net that keeps its wires is held as a
# special net whose shapes are special wires, so that the router routes only the changed nets
# and keeps clear of the others: with all nets open to it, its first iteration reached a
# million violations at 30% (first and second trials), and a net made special with its wire
# left as it was is neither seen by the router nor kept (fourth trial).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] .. scripts wire_shapes.tcl]
csirx_eco_read_def 5_4_eco_edit.def 5_4_eco_edit.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_guides $::env(RESULTS_DIR)/5_4_eco_edit.guide
# the cells that eco.tcl added have their supply pins unconnected until here
global_connect

set held 0
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [csirx_wire_shapes $wire] {
        lassign $shape layer via x_min y_min x_max y_max x y
        if {$via ne "NULL"} {
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$tech findLayer $layer] $x_min $y_min $x_max $y_max NONE
        }
        incr held_shapes
    }
    $net setSpecial
    incr held
}
puts "ECO nets held as special during detailed routing: $held, with $held_shapes shapes"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -droute_end_iter 64 -verbose 1
write_def $::env(RESULTS_DIR)/5_4_eco_routed.def
