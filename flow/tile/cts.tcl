# Tile clock tree, then setup and hold repair on the propagated clocks

source flow/common/setup.tcl
source flow/tile/settings.tcl

open_stage
read_constraints
check_constraints

# Scan flops are barred only so that synthesis maps plain ones for the swap.
# From here on repair may size them, which the flops that drive output ports
# need.
set_dont_use [lsearch -all -inline -not [flow_setting FLOW_DONT_USE] SDF*]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are priced as M5, where the trunks run, not as the platform's
# average clock wire, which is about two and a half times as resistive.
set_wire_rc -clock -layer M5

# Tree
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
estimate_parasitics -placement
detailed_placement

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

utl::redirectFileBegin [flow_setting FLOW_OUT_DIR]/before_repair.rpt
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

# Setup first, then hold at both corners with a margin for the wires
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
connect_supplies

source flow/tile/reports.tcl
save_stage
