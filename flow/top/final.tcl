# Final database of the top: fillers, supplies, netlist and reports on extracted wires

source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/constraints.tcl
source [flow_setting FLOW_TOOL_HOOKS]

open_stage
read_built_constraints

# Every row filled, so that the wells and rails run unbroken
filler_placement $filler_masters
check_placement -verbose
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# The router's patches live in the database alone, and extraction drops
# them, so the DEF and the database are written first.
set base [flow_setting FLOW_OUT_DIR]/[flow_setting FLOW_DESIGN]
write_verilog -remove_cells [concat $tap_master $filler_masters] $base.v
save_stage

# This extraction reads the clock and the hold paths much faster than
# sign-off's own (clock insertion 357 ps against 544 ps at SS), so these
# reports are a first look only.
extract_parasitics -ext_model_file [flow_setting FLOW_PLATFORM]/rcx_patterns.rules
write_spef $base.spef
source flow/top/reports.tcl
