# Global and detailed routing of the top, with repair on the global routes

source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/constraints.tcl
source flow/top/repeaters.tcl
source flow/top/fences.tcl
source [flow_setting FLOW_TOOL_HOOKS]

open_stage
read_built_constraints
set_wire_rc -clock -layer M5

set dont_use [flow_setting FLOW_DONT_USE]
set_dont_use [concat $dont_use $clock_only_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set reports [flow_setting FLOW_OUT_DIR]

# Nets across the channels keep their straight wires, and repair leaves them
# alone
set held [hold_channel_wires]
foreach entry $held {
  [lindex $entry 0] setDoNotTouch 1
}

# The scan enable is a constant in both modes, so the timer gives its tree no
# slew, and repair of slew and load skips it unless it is set free
proc with_scan_enable_free {script} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_case_analysis [expr {[flow_setting SIGNOFF_MODE] eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Global routes
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
utl::redirectFileBegin $reports/global_route.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# Repair on the global routes, then the routes of the cells that moved. Routed
# nets are buffered for their limits alone, so the medium nets need no
# guard any more; the repeaters still keep their places.
set repeaters [get_cells repeater*]
set_dont_touch $repeaters
with_scan_enable_free {
  repair_design -slew_margin $route_slew_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
set chains [chain_nets]
unset_dont_touch [get_nets $chains]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold]
set_dont_touch [get_nets $chains]
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental
unset_dont_touch $repeaters
check_placement -verbose
connect_supplies

# Detailed routes
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1

# Repair on extracted wires
# The SRAMs' write inputs ask 50 ps of hold, and on extracted wires some of
# them miss what the global routes had met.
unset_dont_use [get_lib_cells $hold_cells]
unset_dont_touch [get_nets $chains]
repair_on_extracted_wires [flow_setting FLOW_PLATFORM]/rcx_patterns.rules $route_setup_margin $hold_margin \
  [tool_options hold] [list -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
set_dont_touch [get_nets [chain_nets]]
set_dont_use [get_lib_cells $hold_cells]

# Slew and load on extracted wires, the scan enable's tree among them
with_scan_enable_free {
  read_extracted_wires $reports/extracted.spef
  repair_design -slew_margin $extracted_slew_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
read_extracted_wires $reports/extracted.spef
utl::redirectFileBegin $reports/extracted.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

# Markers left by the router
# Where the router leaves a marker, mostly between two abutting hold cells
# whose pins it cannot reach cleanly, the cells on the marked nets get two
# sites of padding and are placed again. Every net of a cell that moved
# loses its wires, and the router takes them up again from what is left.
proc marked_nets {report} {
  set channel [open $report]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $channel
  lsort -unique $names
}

set block [ord::get_db_block]
for {set round 1} {$round <= $route_cleanups} {incr round} {
  set names [marked_nets $reports/route_drc.rpt]
  if {![llength $names]} {
    break
  }
  set cells {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        lappend cells [$inst getName]
      }
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set_placement_padding -instances [lsort -unique $cells] -left 2 -right 2
  detailed_placement
  set nets [dict create]
  foreach name $names {
    dict set nets $name 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: round $round, [llength $names] marked nets, [dict size $nets] nets routed again"
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top -verbose 1
}
release_channel_wires $held
foreach entry $held {
  [lindex $entry 0] setDoNotTouch 0
}
check_placement -verbose
connect_supplies

save_stage
