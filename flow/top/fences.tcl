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
