# Clock trees of the top, then setup and hold repair on the propagated clocks

source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/constraints.tcl
source flow/top/repeaters.tcl
source flow/top/clock_trunk.tcl
source flow/top/fences.tcl
source [flow_setting FLOW_TOOL_HOOKS]

# The constraints were checked for gaps at placement
open_stage
read_constraints

set dont_use [flow_setting FLOW_DONT_USE]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are priced as M5, not as the platform's average clock wire,
# which is about two and a half times as resistive.
set_wire_rc -clock -layer M5

# SRAM clock pins stay off the tree until it is built
set srams [detach_macro_clocks $sram_master clk]

# clk_core trunk
# Its channel branch stands in the middle channel, which is opened for it and
# then kept clear again but for a window around each of its buffers
foreach blockage [channel_keepouts] {
  odb::dbBlockage_destroy $blockage
}
set block [ord::get_db_block]
set row_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend row_ys [[$inst getBBox] yMin]
  }
}
set row_ys [lsort -integer -unique $row_ys]
set tile_height [[[ord::get_db] findMaster $tile_master] getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_y [expr {([lindex $row_ys 0] + $tile_height + [lindex $row_ys 1]) / 2}]
set strip_y [expr {round($clock_strip_height * $dbu)}]
build_clock_trunk clk_core $tile_master $strip_y $channel_y \
  [list $clock_root $clock_trunk_buffer $clock_tap_buffer $clock_tile_buffer] $trunk_layers $clock_feeds

# Trees below the trunk and on ring_clk
# The tree builder keeps the trunk, which is dont_touch, builds below its
# taps and balances every flop, clock gate and tile. A tile counts with the
# tree inside it from its view (max_clock_tree_path), so the top's flops end
# up level with the tiles' own. ring_clk is asynchronous to clk_core, so
# neither tree waits for the other. Clock gates may be copied: one of them
# clocks 513 flops along the whole strip, and its branch set the insertion.
clock_tree_synthesis -root_buf $clock_trunk_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options clock_tree]
hang_macro_clocks $srams $clock_macro_buffer
keep_channel_clear [lmap cell [get_cells clock_*] {sta::sta_to_db_inst $cell}] $channel_window
detailed_placement

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree built.
read_built_constraints
set_wire_rc -clock -layer M5

# Repairs size and buffer in the standard threshold alone; the faster cells
# are kept for the tree.
set_dont_use [concat $dont_use $clock_only_cells]

# Slew and load, on placement estimates. Repairs keep off the repeater
# chains and leave the medium nets unbuffered, as in placement.
estimate_parasitics -placement
set chains [chain_nets]
set medium [lmap link [long_links $medium_min_length] {[lindex $link 0] getName}]
set_dont_touch [get_nets $medium]
repair_design
strengthen_drivers [concat $chains $medium] $dont_use $sizing_rounds
unset_dont_touch [get_nets $medium]
detailed_placement

# Timing on global routes
# Placement estimates price the trunk's long wires at over twice the delay
# that the routes give, which would send setup and hold repair after a skew
# that is not there.
global_route -congestion_iterations 50
estimate_parasitics -global_routing
utl::redirectFileBegin [flow_setting FLOW_OUT_DIR]/before_repair.rpt
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

# Setup first, then hold at both corners with a margin for the wires
set repeaters [get_cells repeater*]
set_dont_touch $repeaters
global_route -start_incremental
repair_timing -setup -setup_margin $cts_setup_margin

# Hold padding takes the kit's delay cells too, which the platform's rule
# against fractional drives bars: each gives about twice a small buffer's
# delay, which halves the count of hold cells. The chains from the input
# ports to their registers need padding like any other path, so hold repair
# may buffer the chains; their repeaters stay where they are.
set cells_before_hold [llength [get_cells *]]
unset_dont_use [get_lib_cells $hold_cells]
unset_dont_touch [get_nets $chains]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}[tool_options hold]
set_dont_touch [get_nets $chains]
set_dont_use [get_lib_cells $hold_cells]
puts "cts: hold repair added [expr {[llength [get_cells *]] - $cells_before_hold}] cells"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
unset_dont_touch $repeaters

check_placement -verbose
connect_supplies

source flow/top/reports.tcl
save_stage
