# Bad input for the scan-enable test of check-routed (scripts/check_floorplan.tcl): the routed
# database with one scan flop's SE pin moved from the scan_en tree to a new net that an
# inverter drives from the same tree, so the pin still reaches scan_en, but not through
# buffers. Run from the project root: PLANT_IN=in.odb PLANT_OUT=out.odb openroad -exit -no_init THIS
read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne "NULL"} {
        set flop $inst
        break
    }
}
set se [$flop findITerm SE]
set tree [$se getNet]
set inv [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] planted_se_inv]
set net [odb::dbNet_create $block planted_se_net]
$se disconnect
[$inv findITerm A] connect $tree
[$inv findITerm Y] connect $net
$se connect $net
lassign [$flop getLocation] x y
$inv setLocation $x $y
$inv setPlacementStatus PLACED
puts "planted: [$flop getName] SE behind inverter planted_se_inv"
write_db $::env(PLANT_OUT)
