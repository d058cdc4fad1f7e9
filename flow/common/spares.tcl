# Spare cell islands, placed after detailed placement and held there

# Island centres of a regular grid over a box, as {row column x y} in dbu,
# rows numbered from the south and columns from the west
proc spare_grid {box rows columns} {
  lassign $box x_low y_low x_high y_high
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $row $column \
        [expr {round($x_low + ($column + 0.5) * ($x_high - $x_low) / $columns)}] \
        [expr {round($y_low + ($row + 0.5) * ($y_high - $y_low) / $rows)}]]
    }
  }
  return $points
}

# Taken spans of the rows at each height, as {x_low x_high} in dbu, from the
# placed cells, the hard blockages and the fences, which no spare may join
proc taken_spans {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set spans [dict create]
  foreach row [$block getRows] {
    dict set spans [lindex [$row getOrigin] 1] {}
  }
  set heights [lsort -integer [dict keys $spans]]
  set first [lindex $heights 0]
  set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set low [expr {max(0, ($y_low - $first) / $pitch)}]
    set high [expr {($y_high - $first - 1) / $pitch}]
    for {set k $low} {$k <= $high} {incr k} {
      set y [expr {$first + $k * $pitch}]
      if {[dict exists $spans $y]} {
        dict lappend spans $y [list $x_low $x_high]
      }
    }
  }
  return $spans
}

# Free site nearest a point for a cell of the given width, as
# {cost row x}, or {} when no row holds one
proc nearest_site {spans width x y} {
  set best {}
  set rows [lmap row [[ord::get_db_block] getRows] {
    list [expr {abs([lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2 - $y)}] $row
  }]
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row
    if {[llength $best] && $distance >= [lindex $best 0]} {
      break
    }
    lassign [$row getOrigin] row_x row_y
    set step [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $step}]
    set low $row_x
    foreach span [concat [lsort -integer -index 0 [dict get $spans $row_y]] [list [list $row_end $row_end]]] {
      lassign $span taken_low taken_high
      set high [expr {min($taken_low, $row_end)}]
      if {$high - $low >= $width} {
        set want [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set on_site [expr {$row_x + (($want - $row_x + $step - 1) / $step) * $step}]
        if {$on_site + $width > $high} {
          set on_site [expr {$row_x + (($want - $row_x) / $step) * $step}]
        }
        if {$on_site >= $low && $on_site + $width <= $high} {
          set cost [expr {$distance + abs($on_site + $width / 2 - $x)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $on_site]
          }
        }
      }
      set low [expr {max($low, $taken_high)}]
      if {$low >= $row_end} {
        break
      }
    }
  }
  return $best
}

# One island of spares at each point. Every input goes to the island's own
# tie cells and every output stays open; the cells stand FIRM and dont_touch,
# so that no later stage moves, sizes or removes them.
proc place_spare_islands {points cells tie_high tie_low} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set spans [taken_spans]
  set names {}
  set nets {}
  set area 0.0

  foreach point $points {
    lassign $point row column x y
    set island spare_r${row}_c${column}
    set ties [dict create]
    set members {}
    foreach {level kind master} [list high tiehi $tie_high low tielo $tie_low] {
      set net [odb::dbNet_create $block ${island}_$level]
      lappend nets $net
      dict set ties $level $net
      lappend members [list ${island}_${kind}_0 $master $net ""]
    }
    foreach {kind master count level} $cells {
      for {set k 0} {$k < $count} {incr k} {
        lappend members [list ${island}_${kind}_$k $master "" [dict get $ties $level]]
      }
    }

    foreach member $members {
      lassign $member name master_name output input
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set site [nearest_site $spans [$master getWidth] $x $y]
      if {![llength $site]} {
        error "spares: no free site for $name"
      }
      lassign $site cost placed_row placed_x
      set placed_y [lindex [$placed_row getOrigin] 1]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$placed_row getOrient]
      $inst setLocation $placed_x $placed_y
      $inst setPlacementStatus FIRM
      dict lappend spans $placed_y [list $placed_x [expr {$placed_x + [$master getWidth]}]]

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          set net $output
        } else {
          set net $input
        }
        if {$net ne ""} {
          $iterm connect $net
        }
      }
      lappend names $name
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }

  set_dont_touch [get_cells $names]
  foreach net $nets {
    $net setDoNotTouch 1
  }

  # The function's own cells beside them, taps left out
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER} && ![string match spare_r* [$inst getName]]} {
      incr cells
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  puts [format "spares: %d islands, %d cells, %.1f um2" [llength $points] [llength $names] $area]
  puts [format "spares: beside %d function cells, %.1f um2" $cells $cell_area]
  return $names
}
