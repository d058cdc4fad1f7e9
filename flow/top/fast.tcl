# Timing of the placed top at the fast corner, with the tiles' fast views

source flow/common/setup.tcl

foreach lef [flow_setting FLOW_LEFS] {
  read_lef $lef
}
read_libraries
read_def [flow_setting FLOW_DEF]
read_constraints
estimate_parasitics -placement

utl::redirectFileBegin [flow_setting FLOW_OUTPUT]
puts "fast corner, ideal clocks, tiles timed by [expr {[llength [get_lib_cells -quiet */ttd_tile]] ? "their fast views" : "nothing (no view)"}]"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
