source $::env(FLOW_DIR)/summary.tcl

estimate_parasitics -global_routing
stage_summary 5_1_grt
