# Repeaters and driver sizes for the top's long links

# Boxes that a repeater may stand in: rows outside the register fences
proc repeater_room {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list $rows $fences
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      return 1
    }
  }
  return 0
}

# Point at distance along a path given as a list of corners
proc path_point {path distance} {
  for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
    lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      if {$length == 0} {
        return [list $x0 $y0]
      }
      set share [expr {double($distance) / $length}]
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
  }
  lrange $path end-1 end
}

# Long point-to-point nets
# Every net with one driver and one load whose pins lie at least min_length
# apart, but for those between two blocks and those of ports, which have
# their own buffers.
proc long_links {min_length} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set links {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) >= $min_length * $dbu} {
      lappend links [list $net $driver $load]
    }
  }
  return $links
}

# Repeater chain on each long link
# The repeaters stand at equal steps along an L from driver to load, whose
# horizontal leg runs at the lower end, in the strip, and whose vertical leg
# at the upper end's x. A repeater that would fall on a macro or into a
# fence moves to the nearest free row, along the path or across it. Returns
# the nets of all chains.
proc insert_repeaters {links spacing cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [repeater_room] rows fences
  set slide [expr {round(0.54 * $dbu)}]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set chain_nets {}
  set repeaters 0
  foreach link $links {
    lassign $link net driver load
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    if {$y0 <= $y1} {
      set path [list $x0 $y0 $x1 $y0 $x1 $y1]
    } else {
      set path [list $x0 $y0 $x0 $y1 $x1 $y1]
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / ($spacing * $dbu))) - 1}]
    if {$count < 1} {
      continue
    }
    lappend chain_nets [$net getName]
    set target $load
    for {set k $count} {$k >= 1} {incr k -1} {
      set distance [expr {round(double($length) * $k / ($count + 1))}]
      set place [path_point $path $distance]
      lassign $place x_planned y_planned
      for {set step 0} {$step < 1000} {incr step} {
        set candidates {}
        foreach offset [list $step [expr {-$step}]] {
          set along [expr {$distance + $offset * $slide}]
          if {$along >= 0 && $along <= $length} {
            lappend candidates [path_point $path $along]
          }
          lappend candidates [list $x_planned [expr {$y_planned + $offset * $row_height}]]
        }
        set found 0
        foreach candidate $candidates {
          lassign $candidate x y
          if {[inside_any $x $y $rows] && ![inside_any $x $y $fences]} {
            set place $candidate
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      lassign $place x y
      set pin [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name repeater -net_name repeater_net]
      set inst [$block findInst [get_full_name $buffer]]
      set target [$inst findITerm A]
      lappend chain_nets [[[$inst findITerm Y] getNet] getName]
      incr repeaters
    }
  }
  puts "repeaters: $repeaters on [llength [lsort -unique [lmap link $links {lindex $link 0}]]] long links"
  return $chain_nets
}

# Next stronger cell of the same kind, or "" at the top of the family.
# ASAP7 names a drive as xN, xNpM or xNf.
proc drive_of {name} {
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base whole fraction fast suffix]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  list $base $drive $suffix
}

proc stronger_cell {master dont_use} {
  set this [drive_of $master]
  if {$this eq ""} {
    return ""
  }
  lassign $this base drive suffix
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${base}x*_$suffix] {
    set name [get_name $cell]
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set other [drive_of $name]
    if {$skip || $other eq "" || [lindex $other 0] ne $base} {
      continue
    }
    set other_drive [lindex $other 1]
    if {$other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
      set best $name
      set best_drive $other_drive
    }
  }
  return $best
}

# Drivers of the given nets that break a slew or load limit get the next
# stronger cell of their kind, round by round. Returns the pins still over.
proc strengthen_drivers {nets dont_use rounds} {
  set watched [dict create]
  foreach net $nets {
    dict set watched $net 1
  }
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    set over {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
        lappend over $pin
      }
    }
    set drivers [dict create]
    set left {}
    foreach name [lsort -unique $over] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || ![dict exists $watched [get_full_name $net]]} {
        continue
      }
      lappend left $name
      foreach driver [get_pins -quiet -of_objects $net -filter direction==output] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {$round == $rounds || ![dict size $drivers]} {
      return $left
    }
    set changed 0
    foreach inst [dict keys $drivers] {
      set cell [get_cells $inst]
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        continue
      }
      set stronger [stronger_cell [get_property $cell ref_name] $dont_use]
      if {$stronger ne "" && [replace_cell $cell [get_lib_cells */$stronger]]} {
        incr changed
      }
    }
    puts "strengthen: round $round, [llength $left] pins over their limits, $changed drivers made stronger"
    if {!$changed} {
      return $left
    }
  }
}

# Nearest point to x y, in steps of a row height, that lies in a row and
# outside the fences
proc nearest_room {x y rows fences step} {
  for {set ring 0} {$ring < 200} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[inside_any $px $py $rows] && ![inside_any $px $py $fences]} {
          return [list $px $py]
        }
      }
    }
  }
  error "no free row near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Nets of the repeater chains, found again in every stage by the repeaters
proc chain_nets {} {
  set nets {}
  foreach inst [get_cells -quiet repeater*] {
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend nets [get_full_name $net]
      }
    }
  }
  lsort -unique $nets
}
