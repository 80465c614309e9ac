# Opaleye-CSIRX: engineering change on the routed block, last step: the spliced DEF (the edited
# design with the changed nets' new wiring, eco_splice.py), fill, the M7 strap ends, and the
# closing extraction and figures; writes 5_4_eco.odb (not yet read by the final stage: see flow.mk).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
csirx_eco_read_def 5_4_eco_spliced.def 5_4_eco_edit.sdc
set block [ord::get_db_block]
global_connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# --- V7 enclosure at the M7 straps' ends ---------------------------------------------------------
# pdngen ends an M7 strap flush with the edge of its V7 via array to an M8 strap, which leaves
# the end cut 8 nm of M7 beyond it where the deck asks for 11 nm on two opposite sides
# (V7.M7.EN.1: 46 markers at the south ends, runs 14 and 15). Each strap end that lies flush
# with a V7 via is lengthened by 24 nm.
set extended 0
set m7 [[ord::get_db_tech] findLayer M7]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set via_name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
                if {[string match via7_8* $via_name]} {
                    lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
        }
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1 shape
            foreach via $vias {
                lassign $via vx0 vy0 vx1 vy1
                if {$vx0 > $sx0 || $vx1 < $sx1} {
                    continue
                }
                if {$vy0 == $sy0} {
                    odb::dbSBox_create $swire $m7 $sx0 [expr {$sy0 - 24}] $sx1 $vy1 $shape
                    incr extended
                } elseif {$vy1 == $sy1} {
                    odb::dbSBox_create $swire $m7 $sx0 $vy0 $sx1 [expr {$sy1 + 24}] $shape
                    incr extended
                }
            }
        }
    }
}
puts "ECO M7 strap ends lengthened: $extended"

# --- figures and result ---------------------------------------------------------------------------
csirx_eco_extract 5_4_eco_after
csirx_eco_figures "after routing (extracted)"
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
