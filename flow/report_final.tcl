source $::env(FLOW_DIR)/summary.tcl

# the final report reads its parasitics for one corner only; each corner gets them here
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/6_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_limits.rpt
stage_summary 6_final
