# Supply V1 arrays beside the V1 cuts of cells, and blockages around them
#
# The deck wants 30 nm between the corners of two V1 cuts where neither has an
# M2 end cap, which the technology LEF does not say. The tile's routing stage
# trimmed the arrays beside the cells of release 1.0; these procs do the same
# beside the cells that an ECO adds, and keep the router's new cuts off the
# arrays while it routes.

# V1 cuts of the given instances, bucketed by um
proc eco_cell_cuts {insts} {
  global eco_cuts eco_bucket
  set eco_bucket [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set eco_cuts [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach cut $shapes {
      if {[$cut getTechLayer] eq "NULL" || [[$cut getTechLayer] getName] ne "V1"} {
        continue
      }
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
      dict lappend eco_cuts [expr {($x0 + $x1) / $eco_bucket}],[expr {($y0 + $y1) / $eco_bucket}] $rect
    }
  }
}

# Whether a box lies closer than the room to a cut of those cells
proc eco_near_cut {x1 y1 x2 y2 room} {
  global eco_cuts eco_bucket
  for {set i [expr {($x1 - $room) / $eco_bucket - 1}]} {$i <= ($x2 + $room) / $eco_bucket} {incr i} {
    for {set j [expr {($y1 - $room) / $eco_bucket - 1}]} {$j <= ($y2 + $room) / $eco_bucket} {incr j} {
      if {![dict exists $eco_cuts $i,$j]} {
        continue
      }
      foreach rect [dict get $eco_cuts $i,$j] {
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

proc eco_via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  [$via getBottomLayer] getName
}

# The same array with fewer columns of cuts, made once for each count
proc eco_fewer_columns {via columns} {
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

# Each supply V1 array too close to a cut of the given cells keeps its
# longest run of clear columns. Returns the count of arrays trimmed; an array
# with no clear column stops the script, since its whole stack would go.
proc eco_trim_supply_vias {insts room} {
  eco_cell_cuts $insts
  set block [ord::get_db_block]
  set trimmed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [eco_via_bottom $box] ne "M1" || [$box getBlockVia] eq "NULL"} {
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
          if {![eco_near_cut $left [expr {$y - $half}] [expr {$left + $size}] [expr {$y + $half}] $room]} {
            lappend clear $k
          }
        }
        if {[llength $clear] == $columns} {
          continue
        }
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
          error "eco: no cut of the $net array at $x $y is clear of the new cells"
        }
        set center [expr {$first + ([lindex $best 0] + [lindex $best end]) * $pitch / 2}]
        odb::dbSBox_create $swire [eco_fewer_columns $via [llength $best]] $center $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
  return $trimmed
}

# Blockages on V1 around every supply via on V1, for the router
proc eco_supply_blockages {room} {
  set block [ord::get_db_block]
  set cut_layer [[[ord::get_db] getTech] findLayer V1]
  set blockages {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [eco_via_bottom $box] ne "M1"} {
          continue
        }
        lappend blockages [odb::dbObstruction_create $block $cut_layer \
          [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
          [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]]
      }
    }
  }
  return $blockages
}
