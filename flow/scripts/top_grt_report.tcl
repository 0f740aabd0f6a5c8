set report_dir $::env(TOP_REPORTS)
file mkdir $report_dir

# timing on global routes
report_worst_slack -max -digits 1 > $report_dir/grt_timing.rpt
report_tns -max -digits 1 >> $report_dir/grt_timing.rpt
report_worst_slack -min -digits 1 >> $report_dir/grt_timing.rpt
report_tns -min -digits 1 >> $report_dir/grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $report_dir/grt_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/grt_limits.rpt
