# Tile ECO final database: netlist, DEF, extracted wires and reports

source flow/common/setup.tcl
source flow/tile/settings.tcl
source flow/eco/settings.tcl

open_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

set base [flow_setting FLOW_OUT_DIR]/[flow_setting FLOW_DESIGN]
write_verilog -remove_cells [concat $tap_master $filler_masters] $base.v
write_def $base.def

read_extracted_wires $base.spef
source flow/tile/reports.tcl
check_antennas -report_file [flow_setting FLOW_OUT_DIR]/antenna.rpt

# Paths through the cells of the change at both corners
set reports [flow_setting FLOW_OUT_DIR]
set new_cells [get_cells [list $flag_name eco_*]]
utl::redirectFileBegin $reports/eco_paths.rpt
report_checks -path_delay max -through $new_cells -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $new_cells -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to [get_pins -of_objects [get_cells $flag_name] -filter "direction == input"] -digits 1
report_checks -path_delay min -to [get_pins -of_objects [get_cells $flag_name] -filter "direction == input"] -digits 1
utl::redirectFileEnd

write_db $base.odb
