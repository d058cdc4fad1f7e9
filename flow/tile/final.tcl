# Tile final database: fillers, supplies, netlist and reports on extracted wires

source flow/common/setup.tcl
source flow/tile/settings.tcl

open_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Every row filled, so that the wells and rails run unbroken
filler_placement $filler_masters
check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# The router's patches live in the database alone, and extraction drops
# them, so the DEF and the database are written first.
set base [flow_setting FLOW_OUT_DIR]/[flow_setting FLOW_DESIGN]
write_verilog -remove_cells [concat $tap_master $filler_masters] $base.v
write_def $base.def

read_extracted_wires $base.spef
source flow/tile/reports.tcl
check_antennas -report_file [flow_setting FLOW_OUT_DIR]/antenna.rpt

write_db $base.odb
