# Constraints the flow places and repairs with: functional mode with scan_en left free
source flow/csirx_func.sdc

# scan_en is free here so that hold repair sees the shift paths into SI, which the
# functional mode's case analysis would hide. It is constant in both sign-off modes,
# so its own setup to the SE and clock gate pins is not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
