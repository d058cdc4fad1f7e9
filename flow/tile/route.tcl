# Tile global and detailed routing, with repair on the global routes

source flow/common/setup.tcl
source flow/tile/settings.tcl

open_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_dont_use [lsearch -all -inline -not [flow_setting FLOW_DONT_USE] SDF*]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Global routes
global_route -congestion_iterations 50
estimate_parasitics -global_routing
utl::redirectFileBegin [flow_setting FLOW_OUT_DIR]/global_route.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

# Repair on the global routes, then the routes of the cells that moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
connect_supplies

# Supply vias beside the V1 cuts of cells
# Some cells (the scan flops) have V1 cuts in their pins 27 nm from the rail,
# closer than the 30 nm that the deck wants between bare cut corners. Where
# such a cut sits beside a V1 array of the supply grid, the array keeps only
# its cuts that are clear of it, so the via stack above stays.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set room [expr {int(round($supply_via_room * $dbu))}]
set bucket [expr {$dbu}]
set cell_cuts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set cuts [lmap shape $shapes {
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "V1"} { continue }
    set shape
  }]
  if {![llength $cuts]} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach cut $cuts {
    set x1 [$cut xMin]
    set x2 [$cut xMax]
    set y1 [$cut yMin]
    set y2 [$cut yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    set rect [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    dict lappend cell_cuts [expr {($x0 + $x1) / $bucket}],[expr {($y0 + $y1) / $bucket}] $rect
  }
}

# Whether a cut of the grid lies closer than the room to a cell's cut
proc near_cell_cut {x1 y1 x2 y2} {
  global cell_cuts bucket room
  for {set i [expr {($x1 - $room) / $bucket - 1}]} {$i <= ($x2 + $room) / $bucket} {incr i} {
    for {set j [expr {($y1 - $room) / $bucket - 1}]} {$j <= ($y2 + $room) / $bucket} {incr j} {
      if {![dict exists $cell_cuts $i,$j]} {
        continue
      }
      foreach rect [dict get $cell_cuts $i,$j] {
        lassign $rect a1 b1 a2 b2
        set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
        set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
        if {hypot($dx, $dy) < $room} {
          return 1
        }
      }
    }
  }
  return 0
}

proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  [$via getBottomLayer] getName
}

# The same array with fewer columns of cuts, made once for each count
proc fewer_columns {via columns} {
  set name [$via getName]_$columns
  set fewer [[ord::get_db_block] findVia $name]
  if {$fewer eq "NULL"} {
    set params [$via getViaParams]
    $params setNumCutCols $columns
    set fewer [odb::dbVia_create [ord::get_db_block] $name]
    $fewer setViaGenerateRule [$via getViaGenerateRule]
    $fewer setViaParams $params
  }
  return $fewer
}

set trimmed 0
set doomed [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_bottom $box] ne "M1" || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      set params [$via getViaParams]
      set columns [$params getNumCutCols]
      set size [$params getXCutSize]
      set pitch [expr {$size + [$params getXCutSpacing]}]
      set half [expr {[$params getYCutSize] / 2}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set first [expr {$x - ($columns - 1) * $pitch / 2}]
      set clear {}
      for {set k 0} {$k < $columns} {incr k} {
        set left [expr {$first + $k * $pitch - $size / 2}]
        if {![near_cell_cut $left [expr {$y - $half}] [expr {$left + $size}] [expr {$y + $half}]]} {
          lappend clear $k
        }
      }
      if {[llength $clear] == $columns} {
        continue
      }
      # The longest run of clear columns stays
      set best {}
      set run {}
      foreach k $clear {
        if {[llength $run] && $k != [lindex $run end] + 1} {
          set run {}
        }
        lappend run $k
        if {[llength $run] > [llength $best]} {
          set best $run
        }
      }
      if {![llength $best]} {
        dict set doomed $net $x,$y 1
        continue
      }
      set center [expr {$first + ([lindex $best 0] + [lindex $best end]) * $pitch / 2}]
      odb::dbSBox_create $swire [fewer_columns $via [llength $best]] $center $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "route: $trimmed supply V1 arrays trimmed beside cell cuts"

# Where no cut of an array is clear, the whole stack at that strap crossing
# goes, with its patches on M2 to M4; the rail keeps the other crossings.
proc box_center {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]
}
set removed 0
dict for {net centers} $doomed {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[dict exists $centers [box_center $box]] && ([$box isVia] || [[$box getTechLayer] getName] in {M2 M3 M4})} {
        lappend boxes $box
      }
    }
  }
  foreach box $boxes {
    odb::dbSBox_destroy $box
  }
  incr removed [dict size $centers]
}
puts "route: $removed supply via stacks removed where no cut was clear"

# Room around the supply vias on V1
# The deck wants 30 nm between the corners of two V1 cuts where neither has an
# M2 end cap, which the technology LEF does not say. The router keeps its own
# cuts off the supply vias by blockages, which go again after the route.
set cut_layer [[[ord::get_db] getTech] findLayer V1]
set blockages {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      if {[via_bottom $box] ne "M1"} {
        continue
      }
      lappend blockages [odb::dbObstruction_create $block $cut_layer \
        [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
        [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]]
    }
  }
}
puts "route: [llength $blockages] blockages on V1 around the supply vias"

# Detailed routes
set reports [flow_setting FLOW_OUT_DIR]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $reports/antenna.rpt

save_stage
