# Global placement of the top's own cells around the fixed tiles and SRAMs

source flow/common/setup.tcl
source flow/top/settings.tcl

open_stage
read_constraints

# Constraint gaps
# Without the tile's timing views every path into or out of a tile is open,
# so the check for gaps waits for them.
if {[llength [get_lib_cells -quiet */$tile_master]]} {
  check_constraints
  set tile_timing "tiles timed by their Liberty views"
} else {
  set tile_timing "tiles are black boxes, paths into and out of them are not timed"
}
puts "place: $tile_timing"

set_dont_use [flow_setting FLOW_DONT_USE]
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

# Buffers at the ports and repair of slew, load and fan-out
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
check_placement -verbose
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Reports at the slow corner
estimate_parasitics -placement
utl::redirectFileBegin $out_dir/timing.rpt
puts "slow corner, ideal clocks, $tile_timing"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
utl::redirectFileBegin $out_dir/area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

write_verilog -remove_cells [list $tap_master] $out_dir/$design.v
save_stage
