# Setup repair at placement, before legalization
estimate_parasitics -placement
repair_timing_helper -setup
