# Fence membership of cells that repair left in a neighbouring fence

# Repair on extracted wires places its buffers, and moves the cells it
# sizes, without regard to the fences, and a few of a fence's own cells end
# up across the border in the next one, which is exclusive. Each such cell
# joins the fence it stands in. A cell that stands across a border, or in a
# fence while in none, stops the stage, as does one in two fences that
# overlap.
proc claim_fence_strays {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set inside {}
    set across 0
    foreach fence $fences {
      lassign $fence region x_low y_low x_high y_high
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
        continue
      }
      if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
        lappend inside $region
      } else {
        set across 1
      }
    }
    set group [$inst getGroup]
    if {$across} {
      error "fences: [$inst getName] stands across a fence border"
    }
    if {[llength $inside] > 1} {
      error "fences: [$inst getName] stands in [llength $inside] fences at once"
    }
    if {![llength $inside]} {
      continue
    }
    if {$group ne "NULL" && [[$group getRegion] getName] eq [$inside getName]} {
      continue
    }
    set target [$block findGroup [$inside getName]]
    if {$target eq "NULL"} {
      error "fences: no group for the fence [$inside getName]"
    }
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    $target addInst $inst
    puts "fences: [$inst getName] joins [$inside getName]"
    incr moved
  }
  puts "fences: $moved cells join the fence they stand in"
}

# Middle channel
# The tile pins across the middle channel are joined by straight wires on
# their own tracks. Cells in the channel, and their wires, took some of those
# tracks and made five nets jog, so after global placement the channel keeps
# out every cell but the clk_core trunk's. The floorplan marks the channel
# with a soft blockage.
proc middle_channel {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      return [$blockage getBBox]
    }
  }
  error "fences: no soft blockage marks the middle channel"
}

proc channel_keepouts {} {
  set block [ord::get_db_block]
  set channel [middle_channel]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      if {[$box yMin] == [$channel yMin] && [$box yMax] == [$channel yMax]} {
        lappend blockages $blockage
      }
    }
  }
  return $blockages
}

# Hard blockages over the channel but for windows around the given cells
# and, exactly, around the fixed ones (the well taps), which may not lie
# under a blockage. A tap's window is too narrow for any logic cell.
proc keep_channel_clear {cells margin} {
  set block [ord::get_db_block]
  foreach blockage [channel_keepouts] {
    odb::dbBlockage_destroy $blockage
  }
  set channel [middle_channel]
  set windows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] <= [$channel yMin] || [$box yMin] >= [$channel yMax] \
        || [$box xMax] <= [$channel xMin] || [$box xMin] >= [$channel xMax]} {
      continue
    }
    if {[$inst isFixed]} {
      lappend windows [list [$box xMin] [$box xMax]]
    } elseif {$inst in $cells} {
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
  set x [$channel xMin]
  set pieces 0
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window low high
    if {$low > $x} {
      odb::dbBlockage_create $block $x [$channel yMin] $low [$channel yMax]
      incr pieces
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$channel xMax]} {
    odb::dbBlockage_create $block $x [$channel yMin] [$channel xMax] [$channel yMax]
    incr pieces
  }
  puts "fences: middle channel kept clear in $pieces pieces, with [llength $windows] windows for taps and the clock trunk"
}

# Straight wires across the channels
# A net that joins two facing tile pins on one track must cross its channel
# straight on that track (R7). The router does not know this: in one run a
# ring_clk tree wire in the middle channel took a crossing pin's M5 track for
# 5 um, and the crossing net went round it on M6 and M7. Before global
# routing, each such net therefore gets its straight wire as a special wire,
# which the global and detailed routers leave alone and route around; after
# the last detailed route it becomes an ordinary wire of the net again.
proc pin_shape {iterm} {
  foreach {layer box} [join [$iterm getGeometries]] {
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      return [list $layer $box]
    }
  }
  return {}
}

# Nets of exactly two tile pins, on one layer and one track, in different
# tiles, with nothing else on them
proc facing_pin_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$net getITerms] a b
    if {[[[$a getInst] getMaster] getName] ne $::tile_master
        || [[[$b getInst] getMaster] getName] ne $::tile_master || [$a getInst] eq [$b getInst]} {
      continue
    }
    lassign [pin_shape $a] layer_a box_a
    lassign [pin_shape $b] layer_b box_b
    if {$layer_a eq "" || $layer_b eq "" || $layer_a ne $layer_b} {
      continue
    }
    set xa [expr {([$box_a xMin] + [$box_a xMax]) / 2}]
    set ya [expr {([$box_a yMin] + [$box_a yMax]) / 2}]
    set xb [expr {([$box_b xMin] + [$box_b xMax]) / 2}]
    set yb [expr {([$box_b yMin] + [$box_b yMax]) / 2}]
    if {[$layer_a getDirection] eq "VERTICAL" ? $xa == $xb : $ya == $yb} {
      lappend found [list $net $layer_a $xa $ya $xb $yb]
    }
  }
  return $found
}

proc hold_channel_wires {} {
  set held {}
  foreach entry [facing_pin_nets] {
    lassign $entry net layer xa ya xb yb
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
      error "fences: [$net getName] is wired already"
    }
    set half [expr {[$layer getWidth] / 2}]
    set swire [odb::dbSWire_create $net ROUTED]
    if {$xa == $xb} {
      odb::dbSBox_create $swire $layer [expr {$xa - $half}] [expr {min($ya, $yb)}] \
        [expr {$xa + $half}] [expr {max($ya, $yb)}] NONE
    } else {
      odb::dbSBox_create $swire $layer [expr {min($xa, $xb)}] [expr {$ya - $half}] \
        [expr {max($xa, $xb)}] [expr {$ya + $half}] NONE
    }
    $net setSpecial
    lappend held $entry
  }
  puts "fences: [llength $held] nets across the channels held on straight wires"
  return $held
}

proc release_channel_wires {held} {
  foreach entry $held {
    lassign $entry net layer xa ya xb yb
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "fences: [$net getName] was routed while held"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $xa $ya
    $encoder addPoint $xb $yb
    $encoder end
  }
  puts "fences: [llength $held] nets across the channels wired straight"
}
