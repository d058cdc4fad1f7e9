# The top's clock trunk, and the SRAM clock pins taken off and put back

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc add_clock_buffer {loads cell x y name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
  [ord::get_db_block] findInst [get_full_name $buffer]
}

# SRAM clock pins, taken off their net before the tree is built, so that
# the tree builder does not put them on a macro tree of their own
proc detach_macro_clocks {master pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# Leaf nets of a clock's register tree: the nets reached from its port
# through buffers and inverters alone that clock a flop
proc register_leaf_nets {clock_port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $clock_port] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each detached pin gets a buffer of its own, fed from the net that feeds
# the leaf driver nearest to the pin, so the SRAM is clocked level with the
# flops around it. Hung on the leaf net itself, the SRAM's pin and the wire
# to it took a small leaf driver to 78 ps of slew at the typical corner.
proc hang_macro_clocks {detached buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set leaves [dict create]
  foreach entry $detached {
    lassign $entry iterm clock_net
    if {![dict exists $leaves $clock_net]} {
      dict set leaves $clock_net [register_leaf_nets $clock_net]
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance ""
    foreach net [dict get $leaves $clock_net] {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "clock: no register tree of $clock_net near [pin_name $iterm]"
    }
    set feed [[[$best getInst] findITerm A] getNet]
    set name clock_macro_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    set buffer [odb::dbInst_create $block $master $name]
    set macro_box [[$iterm getInst] getBBox]
    if {2 * $x < [$macro_box xMin] + [$macro_box xMax]} {
      set buffer_x [expr {[$macro_box xMin] - 2 * [$master getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + [$master getWidth]}]
    }
    $buffer setLocation $buffer_x [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "clock: [pin_name $iterm] on $name, fed beside [[$best getInst] getName] [format %.1f [microns $best_distance]] um away"
  }
}

# Trunk of a clock over the tile array
# A strip branch and a channel branch, each a two-level fork down to one tap
# under every column, hang on a root buffer at the clock port. Lower tiles
# take their clock from the strip tap of their column, upper tiles from the
# channel tap, each through a driver of its own, and every other sink from
# the nearest tap. Returns the tap nets.
proc build_clock_trunk {clock_port tile_master strip_y channel_y cells layers feeds} {
  lassign $cells root_cell trunk_cell tap_cell tile_cell
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  set net [$bterm getNet]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

  # Columns, from the lower tiles' clock pins
  set columns {}
  set split [expr {($strip_y + $channel_y) / 2}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
      lassign [$iterm getAvgXY] found x y
      if {$y < $channel_y} {
        lappend columns $x
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  if {[llength $columns] != 4} {
    error "clock: [llength $columns] lower tiles on $clock_port, not 4"
  }

  # Sinks by tap
  set taps {}
  foreach x $columns {
    lappend taps [list strip $x $strip_y] [list channel $x $channel_y]
  }
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance ""
    foreach tap $taps {
      lassign $tap branch tap_x tap_y
      if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
        if {$tap_x != $x || ($branch eq "strip") != ($y < $split)} {
          continue
        }
        set distance 0
      } else {
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    dict lappend loads $best [pin_name $iterm]
  }

  # Each tile pin has a driver of its own next to it, which keeps the
  # tile's load off the tap
  lassign [repeater_room] rows fences
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $tile_master} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set place [nearest_room $x $y $rows $fences $row_height]
    set inst [add_clock_buffer [list [pin_name $iterm]] $tile_cell {*}$place clock_tile_[[$iterm getInst] getName]]
    foreach tap [dict keys $loads] {
      set pins [dict get $loads $tap]
      set index [lsearch -exact $pins [pin_name $iterm]]
      if {$index >= 0} {
        dict set loads $tap [lreplace $pins $index $index [pin_name [$inst findITerm A]]]
      }
    }
  }

  # Taps, forks and branches, from the leaves up
  set tap_nets {}
  set trunk_nets {}
  set branch_inputs {}
  foreach branch {strip channel} y [list $strip_y $channel_y] {
    set fork_inputs {}
    foreach pair {{0 1} {2 3}} side {west east} {
      set tap_inputs {}
      foreach column $pair {
        set x [lindex $columns $column]
        set tap [list $branch $x $y]
        if {![dict exists $loads $tap]} {
          continue
        }
        set inst [add_clock_buffer [dict get $loads $tap] $tap_cell $x $y clock_${branch}_tap$column]
        lappend tap_nets [[[$inst findITerm Y] getNet] getName]
        lappend tap_inputs [pin_name [$inst findITerm A]]
      }
      set x [expr {([lindex $columns [lindex $pair 0]] + [lindex $columns [lindex $pair 1]]) / 2}]
      set inst [add_clock_buffer $tap_inputs $trunk_cell $x $y clock_${branch}_$side]
      lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
      lappend fork_inputs [pin_name [$inst findITerm A]]
    }
    set x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
    set inst [add_clock_buffer $fork_inputs $trunk_cell $x $y clock_${branch}_fork]
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    set fork($branch) $inst
  }

  # Feeds from the port, where the forks are far: the strip feed halfway to
  # the strip fork, the channel feed a quarter of the way along the channel
  set fork_x [[$fork(strip) getBBox] xMin]
  if {$feeds} {
    set inst [add_clock_buffer [list [pin_name [$fork(strip) findITerm A]]] $trunk_cell \
      [expr {($port_x + $fork_x) / 2}] $strip_y clock_strip_feed]
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    lappend branch_inputs [pin_name [$inst findITerm A]]
    set inst [add_clock_buffer [list [pin_name [$fork(channel) findITerm A]]] $trunk_cell \
      [expr {$port_x + ($fork_x - $port_x) / 4}] $channel_y clock_channel_feed]
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    lappend branch_inputs [pin_name [$inst findITerm A]]
  } else {
    lappend branch_inputs [pin_name [$fork(strip) findITerm A]] [pin_name [$fork(channel) findITerm A]]
  }
  set inst [add_clock_buffer $branch_inputs $root_cell [expr {$port_x + 2000}] $port_y clock_root]
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]

  foreach inst [$block getInsts] {
    if {[string match clock_tile_* [$inst getName]]} {
      lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  route_on_layers [get_nets $trunk_nets] $layers
  foreach name $trunk_nets {
    set_dont_touch [get_nets $name]
  }
  set_dont_touch [get_cells clock_*]
  puts "clock: trunk of $clock_port with [llength $trunk_nets] nets, [llength $tap_nets] taps"
  return $tap_nets
}

# Text between the first opening mark after a place and the closing mark
proc quoted_between {text opening closing from} {
  set start [string first $opening $text $from]
  set end [string first $closing $text [expr {$start + [string length $opening]}]]
  if {$start < 0 || $end < 0} {
    error "clock: no $opening in a view"
  }
  string range $text [expr {$start + [string length $opening]}] [expr {$end - 1}]
}

# Clock tree delay inside a block, as its Liberty view gives it: the input
# slews and the rising min and max delays of its clock pin's tree arcs
proc view_clock_tables {lib_files master pin} {
  foreach file $lib_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cell [string first "cell (\"$master\")" $text]
    if {$cell < 0} {
      set cell [string first "cell ($master)" $text]
    }
    if {$cell < 0} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text $cell]
    if {$start < 0} {
      error "clock: no pin $pin of $master in $file"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set block [string range $text $start $end]
    set tables [list]
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind;" $block]
      if {$at < 0} {
        error "clock: no $kind of $master/$pin in $file"
      }
      set template [quoted_between $block "cell_rise(" ")" $at]
      set values [quoted_between $block "values(\"" "\")" $at]
      set index 0
      if {$template ne "scalar"} {
        set table [string first "lu_table_template($template)" $text]
        if {$table < 0} {
          error "clock: no template $template in $file"
        }
        set index [quoted_between $text "index_1(\"" "\")" $table]
      }
      lappend tables [split $index ,] [split $values ,]
    }
    return $tables
  }
  error "clock: no view of $master among the libraries"
}

# Min and max of the tree inside, at a given slew on the pin
proc clock_tree_inside {tables slew} {
  set result {}
  foreach {index values} $tables {
    if {[llength $values] == 1} {
      lappend result [lindex $values 0]
      continue
    }
    set slew [expr {max([lindex $index 0], min([lindex $index end], $slew))}]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    lappend result [expr {$x1 == $x0 ? $y0 : $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $result
}
