# Final database of the top: fillers, supplies, netlist and reports on extracted wires

source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/constraints.tcl
source flow/top/fences.tcl
source [flow_setting FLOW_TOOL_HOOKS]

open_stage
read_built_constraints

claim_fence_strays

# Every row filled, so that the wells and rails run unbroken. The middle
# channel's blockages go first, since fillers keep out of them, which left
# the wells of the trunk's buffers there without a tap.
foreach blockage [channel_keepouts] {
  odb::dbBlockage_destroy $blockage
}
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

# The timer sees extracted wires only once they are read back from a SPEF
read_extracted_wires $base.spef
source flow/top/reports.tcl
