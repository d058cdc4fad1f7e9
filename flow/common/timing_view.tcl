# Timing view of a placed block at one corner, in a session of its own

source flow/common/setup.tcl

read_db [flow_setting FLOW_INPUT]
read_libraries
read_constraints
estimate_parasitics -placement

set design [flow_setting FLOW_DESIGN]
set corner [flow_setting FLOW_CORNER]
write_timing_model -library_name ${design}_$corner -cell_name $design [flow_setting FLOW_OUTPUT]
