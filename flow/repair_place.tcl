# setup repair on the global placement, before legalization
estimate_parasitics -placement
repair_timing -setup
