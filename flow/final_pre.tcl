# Before the final report: M8 and M9 resistance, which the platform leaves out, from the
# extraction rules' sheet values, so that the supply analysis can run over the upper mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells named like a net: the resizer names a new cell uniquely among cells only, and run 26's
# block has a buffer u_engine/split beside the engine's net split. The netlist writer then
# declares both in one scope, which Icarus refuses ("has already been declared"), and the
# SPEF names both alike (OpenSTA dropped that net's coupling entries). Such a cell takes the
# suffix _cell.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        set new ${name}_cell
        while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
            append new _
        }
        $inst rename $new
        puts "final: cell $name renamed $new, since a net has its name"
    }
}
