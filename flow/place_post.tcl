# After detailed placement: supplies, macros, timing and the threshold-voltage mix
source flow/checks.tcl
csirx_check_supplies
csirx_check_macros

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_worst.rpt

# Threshold-voltage mix of the standard cells, SLVT being limited to 32%
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
    utl::info FLW 961 "Cells of flavour $flavour: $count, [format %.1f [expr {100.0 * $count / $cells}]]%"
}
