# After macro placement
source flow/checks.tcl
csirx_check_macros
