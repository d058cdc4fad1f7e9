# Tile global placement, timing-driven, then port buffers, repair, legal places and spares

source flow/common/setup.tcl
source flow/tile/settings.tcl

open_stage
read_constraints
check_constraints

set_dont_use [flow_setting FLOW_DONT_USE]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# Scan chains along the placed flops
source flow/tile/stitch.tcl

# Buffers at the ports and repair of slew, load and fan-out
estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair on ideal clocks; hold waits for the clock tree
repair_timing -setup

detailed_placement

# Spare islands, after the chains are stitched
source flow/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
place_spare_islands [spare_grid [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $spare_rows $spare_columns] \
  $spare_cells $spare_tie_high $spare_tie_low

check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Reports at the slow corner
set reports [flow_setting FLOW_OUT_DIR]
estimate_parasitics -placement
utl::redirectFileBegin $reports/timing.rpt
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
utl::redirectFileBegin $reports/area.rpt
report_design_area
utl::redirectFileEnd

write_verilog -remove_cells [list $tap_master] [flow_setting FLOW_OUT_DIR]/[flow_setting FLOW_DESIGN].v
save_stage
