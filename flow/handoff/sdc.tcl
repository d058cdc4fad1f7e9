# Constraints of one mode written flat, as the timer holds them once the
# project's SDC is read on the routed block

source flow/common/setup.tcl
# The timer's notes on the tiles' views and the fast library pass, as in the
# top's own stages
source [flow_setting FLOW_TOOL_HOOKS]
set ::env(FLOW_LIBRARY_NOTES) [timer_notes]

read_db [flow_setting FLOW_INPUT]
read_libraries
set spef [flow_setting FLOW_SPEF]
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Loads set after the parasitics are timed wrongly until these are read again
read_spef $spef
write_sdc [flow_setting FLOW_OUTPUT]
