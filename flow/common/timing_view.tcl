# Timing view of a placed or routed block at one corner, in a session of its own

source flow/common/setup.tcl

read_db [flow_setting FLOW_INPUT]
read_libraries

# A routed block has its tree, so the port budgets count from the registers'
# mean clock arrival, and its wires are extracted
set routed [has_routes]
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints
if {$routed} {
  set_propagated_clock [all_clocks]
  read_extracted_wires [file rootname [flow_setting FLOW_OUTPUT]].spef
} else {
  estimate_parasitics -placement
}

set design [flow_setting FLOW_DESIGN]
set corner [flow_setting FLOW_CORNER]
write_timing_model -library_name ${design}_$corner -cell_name $design [flow_setting FLOW_OUTPUT]
