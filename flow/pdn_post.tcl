# After the power grid: reserved tracks and checks
# The reserved tracks are blocked only now, because pdngen will not put a via next to an
# obstruction on M7, although the merged strap meets spacing.
source flow/reserved_tracks.tcl

# Supply pins on M9 only
# pdngen makes a pin shape of every strap end at the die's edge, which the M7 straps reach. Each
# supply pin is made again from its M9 shapes alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus FIRM
        }
    }
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021), so
# they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/checks.tcl
csirx_check_supplies floorplan
csirx_check_macros
