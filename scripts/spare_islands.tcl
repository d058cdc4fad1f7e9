# Spare islands of a placed or routed block, held to their grid and cell list

# A spare other than the island's ties is in use once its output drives a load
proc spare_in_use {inst} {
  if {[regexp {_tie(hi|lo)_[0-9]+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 1
        }
      }
      if {[llength [$net getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

# Returns {misses figures}. Each miss is {kind message}, kind spares for an
# island or a cell missing, extra or out of place, and spare_scan for a spare
# flop that reaches anything but its island's tie cells. A spare flop in use
# by a metal-only change keeps only its scan pins on the ties. The figures are
# a dict of islands, cells, area (um2), flops and the names of cells in use.
proc check_spare_islands {block rows columns cells tie_high tie_low} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set misses {}

  # Cells an island must hold, by kind
  set wanted [dict create tiehi [list $tie_high 1] tielo [list $tie_low 1]]
  foreach {kind master count level} $cells {
    dict set wanted $kind [list $master $count]
  }

  # Spares found, by island and kind
  set islands [dict create]
  set area 0.0
  set flops 0
  set count 0
  set used {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_r([0-9]+)_c([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> row column kind index]} {
      lappend misses [list spares "$name is named as no island's cell"]
      continue
    }
    dict lappend islands r${row}_c${column} [list $kind $inst]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr count
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
    if {[spare_in_use $inst]} {
      lappend used $name
    }
  }

  # Islands and their cells
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set island r${row}_c${column}
      if {![dict exists $islands $island]} {
        lappend misses [list spares "island $island is missing"]
        continue
      }
      set held [dict create]
      foreach entry [dict get $islands $island] {
        lassign $entry kind inst
        dict incr held $kind
        if {![dict exists $wanted $kind]} {
          lappend misses [list spares "[$inst getName] is an extra cell in island $island"]
        } elseif {[[$inst getMaster] getName] ne [lindex [dict get $wanted $kind] 0]} {
          lappend misses [list spares "[$inst getName] is [[$inst getMaster] getName], not [lindex [dict get $wanted $kind] 0]"]
        }
        if {![$inst isFixed]} {
          lappend misses [list spares "[$inst getName] is [$inst getPlacementStatus], not fixed"]
        }
      }
      dict for {kind want} $wanted {
        set found [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
        if {$found != [lindex $want 1]} {
          lappend misses [list spares "island $island holds $found $kind, not [lindex $want 1]"]
        }
      }
    }
  }
  foreach island [dict keys $islands] {
    regexp {^r([0-9]+)_c([0-9]+)$} $island -> row column
    if {$row >= $rows || $column >= $columns} {
      lappend misses [list spares "island $island lies off the $rows x $columns grid"]
    }
  }

  # Clear of macros, tiles and fences
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [$inst getName] [$inst getBBox]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts "fence [$region getName]" $box
    }
  }
  dict for {island entries} $islands {
    foreach entry $entries {
      set box [[lindex $entry 1] getBBox]
      foreach {what keepout} $keepouts {
        if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
            && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
          lappend misses [list spares "[[lindex $entry 1] getName] stands over $what"]
        }
      }
    }
  }

  # Spare flops: scan, data and clock inputs on the island's tie cells alone,
  # and QN open
  dict for {island entries} $islands {
    foreach entry $entries {
      set inst [lindex $entry 1]
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set in_use [spare_in_use $inst]
      foreach pin [expr {$in_use ? {SI SE} : {SI SE D CLK}}] {
        set net [[$inst findITerm $pin] getNet]
        set strangers {}
        if {$net eq "NULL"} {
          lappend strangers nothing
        } else {
          foreach bterm [$net getBTerms] {
            lappend strangers "port [$bterm getName]"
          }
          foreach iterm [$net getITerms] {
            set other [[$iterm getInst] getName]
            if {![string match spare_${island}_* $other]} {
              lappend strangers $other/[[$iterm getMTerm] getName]
            } elseif {[$iterm isOutputSignal] && ![regexp {_tie(hi|lo)_[0-9]+$} $other]} {
              lappend strangers $other/[[$iterm getMTerm] getName]
            }
          }
        }
        if {[llength $strangers]} {
          lappend misses [list spare_scan "[$inst getName]/$pin reaches [lrange $strangers 0 2], not only its island's tie cells"]
        }
      }
      set net [[$inst findITerm QN] getNet]
      if {!$in_use && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend misses [list spare_scan "[$inst getName]/QN drives [$net getName]"]
      }
    }
  }

  list $misses [dict create islands [dict size $islands] cells $count area $area flops $flops used [lsort $used]]
}
