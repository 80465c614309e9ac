# After the floorplan: scan flops, then the constraints checked again on the scan netlist
source flow/scan_swap.tcl
source flow/checks.tcl
csirx_check_constraints $::env(RESULTS_DIR)/1_2_yosys.sdc
