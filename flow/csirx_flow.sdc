# Constraints the flow places and repairs with: functional mode with scan_en left free
source flow/csirx_func.sdc

# scan_en is free here so that hold repair sees the shift paths into SI, which the
# functional mode's case analysis would hide. It is constant in both sign-off modes,
# so its own setup to the SE and clock gate pins is not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# scan_mode is free here too, so that the port buffer and the repair give its net a tree like
# any other. It is static in every mode, so no path from it is timed.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
