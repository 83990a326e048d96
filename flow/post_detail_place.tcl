# Legal placement, connected supplies and placed timing

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
file delete $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
