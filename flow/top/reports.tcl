# Stage reports of the top: timing at both corners, the clocks and the cells

set reports [flow_setting FLOW_OUT_DIR]

utl::redirectFileBegin $reports/timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach scene [sta::scenes] {
  puts "scene [$scene name]"
  report_checks -path_delay min_max -scenes [$scene name] -digits 1
}
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

utl::redirectFileBegin $reports/area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
