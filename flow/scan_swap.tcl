# Scan flop swap: each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt
# The scan flops keep the names, clock, D and QN of the flops they replace, and SE goes to
# scan_en. SI takes the flop's own D until the chains are stitched after global placement,
# so the flop does the same whatever scan_en does. The reset synchronizers' flops have an
# asynchronous reset, which no scan flop has, so they stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets D]
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        incr left
    }
}
if {$left > 0} {
    utl::error FLW 921 "scan_swap.tcl: $left flops have no scan twin"
}
utl::info FLW 922 "Swapped $swapped flops for scan flops"
