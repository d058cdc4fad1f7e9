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

# Tile-to-tile nets
# Nets that join tile pins alone run as plain wires between facing pins, across
# a channel, round the east margin or back into the same tile, so placement
# and repair add nothing to them.
set tile_nets 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set others [lmap iterm $iterms {expr {[[[$iterm getInst] getMaster] getName] eq $tile_master ? [continue] : $iterm}}]
  if {![llength $others]} {
    $net setDoNotTouch 1
    incr tile_nets
  }
}
puts "place: $tile_nets tile-to-tile nets kept as plain wires"

set_dont_use [flow_setting FLOW_DONT_USE]
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

# Buffers at the ports and repair of slew, load and fan-out
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement

# Setup repair
# The long routes from the strip to tiles 0 and 7 and back reach placement
# with chains of small buffers, which repair resizes and rebuilds.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design
detailed_placement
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
