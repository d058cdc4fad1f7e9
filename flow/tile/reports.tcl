# Stage reports: timing at both corners, the clock tree and the cell mix

set reports [flow_setting FLOW_OUT_DIR]

utl::redirectFileBegin $reports/timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

utl::redirectFileBegin $reports/area.rpt
report_design_area
utl::redirectFileEnd
