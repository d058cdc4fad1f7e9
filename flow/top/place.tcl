# Global placement of the top's own cells around the fixed tiles and SRAMs

source flow/common/setup.tcl
source flow/top/settings.tcl

open_stage
read_constraints

# Constraint gaps
# Without the tile's timing views every path into or out of a tile is open,
# so the check for gaps waits for them. Until its chains are stitched, a tile
# drives its scan outputs from tie cells and its view has no arc to them, so
# the ports that such a pin drives alone see no path. We let those pass and
# stop on every other gap. The timer's notes on the views, which it gives as
# it first builds its graph, go to the log ahead of the check.
if {[llength [get_lib_cells -quiet */$tile_master]]} {
  report_worst_slack -max
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set gaps {}
  set tied {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set drivers {}
      set port [get_ports -quiet $name]
      if {[llength $port]} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter direction==output]
      }
      set open_tile_pins [lmap pin $drivers {
        expr {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master
              && ![llength [get_timing_edges -to $pin]] ? $pin : [continue]}
      }]
      if {[llength $drivers] == 1 && [llength $open_tile_pins] == 1} {
        lappend tied "$name ([get_full_name [lindex $drivers 0]])"
      } else {
        lappend gaps $name
      }
      continue
    }
    set listing 0
    if {[string trim $line] ne ""} {
      lappend gaps $line
    }
  }
  if {[llength $gaps]} {
    error "constraints leave gaps, see check_setup above: [lrange $gaps 0 9]"
  }
  if {[llength $tied]} {
    puts "place: [llength $tied] endpoints follow tile pins without arcs: [join $tied {, }]"
  }
  set tile_timing "tiles timed by their Liberty views"
} else {
  set tile_timing "tiles are black boxes, paths into and out of them are not timed"
}
puts "place: $tile_timing"

# Setup margin at the tiles' clock pins
# Against ideal clocks the timer aligns the flops inside a tile with the top's
# own. Behind the tree the top's flops spread about that level, and the 5%
# derates on the diverging part of the clock paths come on top, which cost a
# path from the top into a tile 50 to 80 ps. Placement and its repair see
# that much more uncertainty at the tiles' clock pins, so the registers that
# feed a tile stay next to it; the constraints are not changed.
if {[llength [get_lib_cells -quiet */$tile_master]]} {
  set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "name == clk_core"]
  set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $tile_capture_margin}] $tile_clock_pins
  puts "place: setup uncertainty [expr {$core_setup_uncertainty + $tile_capture_margin}] ps at [llength $tile_clock_pins] tile clock pins"
}

# Tile-to-tile nets
# Nets that join pins of two tiles alone run as plain wires between facing
# pins, across a channel or round the east margin, so placement and repair add
# nothing to them. A lower tile's ring output that loops back into its own
# feedthrough runs some 105 um along the tile's south edge, which its driver
# cannot take within the pin's slew limit on extracted wires, so repair may
# buffer those.
set tile_nets 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set others [lmap iterm $iterms {expr {[[[$iterm getInst] getMaster] getName] eq $tile_master ? [continue] : $iterm}}]
  set tiles [lsort -unique [lmap iterm $iterms {[$iterm getInst] getName}]]
  if {![llength $others] && [llength $tiles] > 1} {
    $net setDoNotTouch 1
    incr tile_nets
  }
}
puts "place: $tile_nets tile-to-tile nets kept as plain wires"

set dont_use [flow_setting FLOW_DONT_USE]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
source [flow_setting FLOW_TOOL_HOOKS]
repair_for_limits_only

# Global placement, timed, with the netlist left as it is. Buffering during
# placement prices every wire at the platform's average RC, which on the long
# links gave a chain of small buffers every 40 um.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# The top's own scan chains along the placed flops
source flow/top/stitch.tcl

# From here on no cell goes into the middle channel
source flow/top/fences.tcl
keep_channel_clear {} 0

# Buffers at the ports, ahead of the repeaters, so that a long way from a
# port's buffer to its register is a long link too
buffer_ports

# Long links
# Nets from one driver to one load over repeater_min_length get a chain of
# strong repeaters at fixed steps and are routed on M4 to M7, with those
# layers' RC in the estimates. M6 and M7 alone cannot take them: the west
# margin carries 642 of them upright, and M7 has 312 tracks there. The
# chains are kept from later buffering, which would cut them wherever a
# buffer gains a picosecond.
source flow/top/repeaters.tcl
set chains [insert_repeaters [long_links $repeater_min_length] $repeater_spacing $repeater_cell]
route_on_layers [get_nets $chains] $link_layers
set_dont_touch [get_nets $chains]

# Repair of slew and load leaves nets over medium_min_length alone, as it
# would cut them at the same short steps, and their drivers are sized
# instead. They keep every signal layer, which the detailed router needs.
set medium [lmap link [long_links $medium_min_length] {[lindex $link 0] getName}]
set_dont_touch [get_nets $medium]
puts "place: [llength $chains] nets in repeater chains, [llength $medium] medium nets"

# Repair of slew, load and fan-out
estimate_parasitics -placement
repair_design
detailed_placement
strengthen_drivers [concat $chains $medium] $dont_use $sizing_rounds

# Setup repair by sizing and pin swaps alone. Buffering here, against ideal
# clocks, added 1,500 to 3,900 cells after the slack was already met, which
# the repair on global routes after the tree does not need.
unset_dont_touch [get_nets $medium]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}[tool_options placement_setup]
set_dont_touch [get_nets $medium]
repair_design
unset_dont_touch [get_nets $medium]
detailed_placement
set left [strengthen_drivers [concat $chains $medium] $dont_use $sizing_rounds]
if {[llength $left]} {
  puts "place: [llength $left] pins of long nets over their limits: [lrange $left 0 9]"
}

# Spare islands in the strip, above the pin register fences and below the
# lower tiles
source flow/common/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set fence_top [$core yMin]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set fence_top [expr {max($fence_top, [$box yMax])}]
  }
}
set tile_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
  }
}
place_spare_islands [spare_grid [list [$core xMin] $fence_top [$core xMax] $tile_bottom] $spare_rows $spare_columns] \
  $spare_cells $spare_tie_high $spare_tie_low

check_placement -verbose
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Reports at the slow corner
estimate_parasitics -placement
utl::redirectFileBegin $out_dir/timing.rpt
puts "slow corner, ideal clocks, $tile_timing"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
utl::redirectFileBegin $out_dir/area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

write_verilog -remove_cells [list $tap_master] $out_dir/$design.v
save_stage
