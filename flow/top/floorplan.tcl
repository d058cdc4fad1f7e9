# Floorplan of the top: die, tiles, SRAMs, pins, rows and taps

source flow/common/setup.tcl
source flow/top/settings.tcl

open_stage
read_constraints

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Track grids
# The platform's tracks count from the die's corner, so we read their offsets
# now and put every tile and SRAM pin on them before the die exists.
set tracks [dict create]
set track_file [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $track_file] "\n"] {
  if {[regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} \
         $line -> layer x_offset x_pitch y_offset y_pitch]
      && ![dict exists $tracks $layer]} {
    dict set tracks $layer [list [dbu $x_offset] [dbu $x_pitch] [dbu $y_offset] [dbu $y_pitch]]
  }
}
close $track_file

proc cross_track {layer} {
  lassign [dict get $::tracks [$layer getName]] x_offset x_pitch y_offset y_pitch
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list $x_offset $x_pitch]
  }
  return [list $y_offset $y_pitch]
}

# Offsets of a master's origin that put all its signal pins on tracks, as
# {layer {pitch residue}} for R0 and for MY
proc pin_rules {master} {
  set width [$master getWidth]
  set rules [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [cross_track $layer] offset pitch
        if {[$layer getDirection] eq "VERTICAL"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          dict set rules [$layer getName] R0 [expr {($offset - $x) % $pitch}] 1
          dict set rules [$layer getName] MY [expr {($offset - ($width - $x)) % $pitch}] 1
        } else {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict set rules [$layer getName] R0 [expr {($offset - $y) % $pitch}] 1
          dict set rules [$layer getName] MY [expr {($offset - $y) % $pitch}] 1
        }
        dict set rules [$layer getName] pitch $pitch
        dict set rules [$layer getName] direction [$layer getDirection]
      }
    }
  }
  return $rules
}

# First value from start, going up or down, that meets every {pitch residue}
proc aligned {start rules direction} {
  set step [expr {$direction eq "up" ? 1 : -1}]
  for {set i 0} {$i < 1000000} {incr i} {
    set value [expr {$start + $i * $step}]
    set fits 1
    foreach {pitch residue} $rules {
      if {$value % $pitch != $residue} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $value
    }
  }
  error "floorplan: no grid position near [um $start] for $rules"
}

# Site
set site_master ""
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]

# Tile grid
set tile [$db findMaster $tile_master]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set column_rules {}
set row_rules {}
set column_pitches {}
set row_pitches {}
dict for {layer rule} [pin_rules $tile] {
  set pitch [dict get $rule pitch]
  set upright [dict keys [dict get $rule R0]]
  set mirrored [dict keys [dict get $rule MY]]
  if {[llength $upright] != 1} {
    puts "floorplan: warning: the tile's $layer pins lie on [llength $upright] different grids"
  }
  if {[dict get $rule direction] eq "VERTICAL"} {
    if {[lsort $upright] ne [lsort $mirrored]} {
      puts "floorplan: warning: the tile's $layer pins leave their tracks under MY"
    }
    lappend column_rules $pitch [lindex $upright 0]
    lappend column_pitches $pitch 0
  } else {
    lappend row_rules $pitch [lindex $upright 0]
    lappend row_pitches $pitch 0
  }
}
# The column step is also a whole number of sites and of M3 tracks, so that
# every column sees the same rows and vertical tracks.
lappend column_pitches $site_width 0 [lindex [cross_track [$tech findLayer M3]] 1] 0
set column_step [aligned [expr {$tile_width + [dbu $channel_limit]}] $column_pitches down]
set row_step [aligned [expr {$tile_height + [dbu $channel_limit]}] $row_pitches down]
set column_x [aligned [dbu $west_margin] $column_rules up]
set lower_y [aligned [dbu $strip_height] $row_rules up]
set upper_y [expr {$lower_y + $row_step}]

# Die and core
set margin [dbu $core_margin]
# The die is a fixed input (settings). What the tile grid needs, with the
# east and north margins, has to fit in it: a larger tile stops the
# floorplan here instead of growing the die.
set needed_width [expr {$column_x + 3 * $column_step + $tile_width + [dbu $east_margin] - 2 * $margin}]
set needed_width [expr {2 * $margin + int(ceil(double($needed_width) / $site_width)) * $site_width}]
set needed_height [expr {$upper_y + $tile_height + [dbu $north_margin] - 2 * $margin}]
set needed_height [expr {2 * $margin + int(ceil(double($needed_height) / $row_height)) * $row_height}]
lassign $die_size fixed_width fixed_height
set die_width [dbu $fixed_width]
set die_height [dbu $fixed_height]
puts "floorplan: the tile grid needs [um $needed_width] x [um $needed_height] um of the fixed die"
if {$needed_width > $die_width || $needed_height > $die_height} {
  error "floorplan: the tile grid needs [um $needed_width] x [um $needed_height] um, more than the fixed die $fixed_width x $fixed_height um"
}
if {($die_width - 2 * $margin) % $site_width != 0 || ($die_height - 2 * $margin) % $row_height != 0} {
  error "floorplan: the fixed die $fixed_width x $fixed_height um is not a whole number of sites and rows inside its margins"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]]
source $platform/openRoad/make_tracks.tcl

puts "floorplan: die [um $die_width] x [um $die_height], tile [um $tile_width] x [um $tile_height]"
puts "floorplan: column step [um $column_step], vertical channel [um [expr {$column_step - $tile_width}]]"
puts "floorplan: row step [um $row_step], middle channel [um [expr {$row_step - $tile_height}]]"
puts "floorplan: first column at x [um $column_x], lower row at y [um $lower_y], upper row at y [um $upper_y]"
puts "floorplan: east margin [um [expr {$die_width - $column_x - 3 * $column_step - $tile_width}]],\
  north margin [um [expr {$die_height - $upper_y - $tile_height}]]"

# Tiles in cascade order
# Each tile's bsum_out_valid drives the next one's bsum_in_valid, so the order
# follows from the netlist whatever the instances are called.
proc is_tile {inst} {
  expr {[[$inst getMaster] getName] eq $::tile_master}
}

set tiles {}
foreach inst [$block getInsts] {
  if {[is_tile $inst]} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  error "floorplan: [llength $tiles] instances of $tile_master, not 8"
}
set next_tile [dict create]
set first_tiles {}
foreach inst $tiles {
  set driver ""
  set net [[$inst findITerm bsum_in_valid] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_tile [$iterm getInst]]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq ""} {
    lappend first_tiles $inst
  } else {
    dict set next_tile $driver $inst
  }
}
if {[llength $first_tiles] != 1} {
  error "floorplan: the cascade has [llength $first_tiles] starts"
}
set cascade [lindex $first_tiles 0]
while {[dict exists $next_tile [lindex $cascade end]]} {
  lappend cascade [dict get $next_tile [lindex $cascade end]]
}
if {[llength $cascade] != 8} {
  error "floorplan: the cascade joins [llength $cascade] tiles, not 8"
}

# Tile placement
# Column c holds tile c in the lower row (R0) and tile 7 - c in the upper row,
# mirrored so that its cascade runs west.
set tile_column [dict create]
for {set k 0} {$k < 8} {incr k} {
  set inst [lindex $cascade $k]
  set column [expr {$k < 4 ? $k : 7 - $k}]
  set x [expr {$column_x + $column * $column_step}]
  set y [expr {$k < 4 ? $lower_y : $upper_y}]
  set orientation [expr {$k < 4 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set tile_column $inst $column
  puts "floorplan: tile $k [$inst getName] column $column $orientation at [um $x] [um $y]"
}

# Feeder of each SRAM
# We walk forward from the SRAM's read data through the top's cells to the
# first tile pin: a feed pin belongs to the lower tile, a feedthrough input to
# the upper tile of that column.
proc sram_side {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create $sram 1]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set found {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
          continue
        }
        if {[is_tile $inst]} {
          set pin [[$iterm getMTerm] getName]
          if {[string match feed_* $pin]} {
            dict set found [list $inst lower] 1
          } elseif {[string match ft_feed_in_* $pin]} {
            dict set found [list $inst upper] 1
          }
          continue
        }
        dict set seen $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[dict size $found] == 1} {
      return [lindex [dict keys $found] 0]
    }
    if {[dict size $found] > 1} {
      error "floorplan: [$sram getName] reaches several tiles: [dict keys $found]"
    }
    set nets $next
  }
  error "floorplan: [$sram getName] reaches no tile feed"
}

# SRAM placement
# Under each column the lower feeder's SRAM faces west and the upper feeder's
# faces east, back to back below the tile's middle and on the M4 tracks.
set sram [$db findMaster $sram_master]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
set sram_rules {}
dict for {layer rule} [pin_rules $sram] {
  lappend sram_rules [dict get $rule pitch] [lindex [dict keys [dict get $rule R0]] 0]
}
set sram_y [aligned [expr {$lower_y - $sram_height}] $sram_rules down]
set placed_srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lassign [sram_side $inst] owner side
  set column [dict get $tile_column $owner]
  if {[dict exists $placed_srams $column,$side]} {
    error "floorplan: two SRAMs for the $side tile of column $column"
  }
  dict set placed_srams $column,$side [$inst getName]
  set middle [expr {$column_x + $column * $column_step + $tile_width / 2}]
  set middle [expr {$margin + round(double($middle - $margin) / $site_width) * $site_width}]
  if {$side eq "lower"} {
    set x [expr {$middle - $sram_width}]
    set orientation R0
  } else {
    set x $middle
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $sram_y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: SRAM [$inst getName] column $column $side $orientation at [um $x] [um $sram_y]"
}
if {[dict size $placed_srams] != 8} {
  error "floorplan: [dict size $placed_srams] SRAMs placed, not 8"
}

# Pins
proc port_names {bus high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc place_pin_row {names layer_name edge start step} {
  set layer [$::tech findLayer $layer_name]
  set width [$layer getWidth]
  set depth [dbu $::pin_depth]
  set position $start
  foreach name $names {
    if {[$::block findBTerm $name] eq "NULL"} {
      error "floorplan: no port $name"
    }
    if {$edge eq "south"} {
      set location [list [um $position] [um [expr {$depth / 2}]]]
      set size [list [um $width] [um $depth]]
    } else {
      set location [list [um [expr {$depth / 2}]] [um $position]]
      set size [list [um $depth] [um $width]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr position $step
  }
  return $position
}

set element_pins [list elem_valid]
for {set lane 0} {$lane < 32} {incr lane} {
  lappend element_pins {*}[port_names elem_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]
}
set beam_pins {}
foreach bus {bsum_in bsum_out} {
  lappend beam_pins ${bus}_valid
  for {set slot 0} {$slot < 8} {incr slot} {
    lappend beam_pins {*}[port_names ${bus}_data [expr {40 * $slot + 39}] [expr {40 * $slot}]]
  }
}
set west_pins [list clk_core rst_n beam_switch ring_clk ring_rst_n ring_en ring_in ring_out scan_en]
lappend west_pins {*}[lreverse [port_names scan_in 9 0]] {*}[lreverse [port_names scan_out 9 0]]

# South edge: elements spread over the west two thirds, beams over the east third
lassign [cross_track [$tech findLayer $south_pin_layer]] offset pitch
set split [expr {round($die_width * $element_share)}]
set element_start [aligned [expr {$margin + $pitch}] [list $pitch $offset] up]
set element_step [expr {(($split - $element_start) / [llength $element_pins] / $pitch) * $pitch}]
place_pin_row $element_pins $south_pin_layer south $element_start $element_step
set beam_start [aligned $split [list $pitch $offset] up]
set beam_step [expr {(($die_width - $margin - $beam_start) / [llength $beam_pins] / $pitch) * $pitch}]
set beam_end [place_pin_row $beam_pins $south_pin_layer south $beam_start $beam_step]
puts "floorplan: south pins every [um $element_step] from [um $element_start] (elements),\
  every [um $beam_step] from [um $beam_start] to [um [expr {$beam_end - $beam_step}]] (beams)"

# West edge: clock, resets, strobe, ring and scan, south to north in the strip
lassign [cross_track [$tech findLayer $west_pin_layer]] offset pitch
set west_step [expr {21 * $pitch}]
set west_start [aligned [expr {$sram_y + $sram_height / 2 - [llength $west_pins] * $west_step / 2}] [list $pitch $offset] up]
place_pin_row $west_pins $west_pin_layer west $west_start $west_step

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}

# Rows and taps
# The rows keep only a small margin to the macros, so that the SRAMs' hold
# buffers sit next to their pins. The vertical channels, the east margin beside
# the tiles and the north margin carry only wires, so we drop their rows; the
# middle channel keeps rows for the upper row's clock and reset buffers.
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y
set lower_top [expr {$lower_y + $tile_height}]
set upper_top [expr {$upper_y + $tile_height}]
set east_edge [expr {$column_x + 3 * $column_step + $tile_width}]
set reach [expr {[dbu $row_halo_y] + $row_height}]
set wire_zones [list [list $east_edge [expr {$lower_y - $reach}] $die_width [expr {$upper_top + $reach}]] \
  [list 0 $upper_top $die_width $die_height]]
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$column_x + $column * $column_step + $tile_width}]
  set right [expr {$column_x + ($column + 1) * $column_step}]
  lappend wire_zones [list $left [expr {$lower_y - $reach}] $right [expr {$lower_top + $reach}]] \
    [list $left [expr {$upper_y - $reach}] $right [expr {$upper_top + $reach}]]
}
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach zone $wire_zones {
    lassign $zone x_low y_low x_high y_high
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      odb::dbRow_destroy $row
      incr dropped
      break
    }
  }
}
puts "floorplan: $dropped row pieces dropped in the wire-only zones"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# Pin registers
# Each element, bsum_in and bsum_out pin has its register next to it. Their
# other ends would pull them far into the strip, so fences along the south
# edge hold the element registers and the beam registers, each over the span
# of its pins and as many rows deep as half full takes, with the registers
# counted as the scan flops that replace them. A gate between a pin and its
# register goes into the fence too.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $inst] 1
}
proc is_register {inst} {
  dict exists $::registers $inst
}

proc pin_cells {names} {
  set cells [dict create]
  set low ""
  set high ""
  foreach name $names {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set low [expr {$low eq "" ? $x : min($low, $x)}]
    set high [expr {$high eq "" ? $x : max($high, $x)}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT"} {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          dict set cells $inst 1
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal] && [is_register [$sink getInst]]} {
              dict set cells $inst 1
              dict set cells [$sink getInst] 1
            }
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          dict set cells $inst 1
          continue
        }
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [is_register [$source getInst]]} {
              dict set cells $inst 1
              dict set cells [$source getInst] 1
            }
          }
        }
      }
    }
  }
  list [dict keys $cells] $low $high
}

set core [$block getCoreArea]
set fence_fill 0.5

# Fences of a bus, each over pins_per_fence of its pins, the last one over the
# rest too; neighbours meet halfway between their outer pins, so no register
# strays further along the edge than its own group of pins.
proc bus_fences {prefix names} {
  set count [expr {max(1, [llength $names] / $::pins_per_fence)}]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    set last [expr {$k == $count - 1 ? "end" : ($k + 1) * $::pins_per_fence - 1}]
    lappend groups [lrange $names [expr {$k * $::pins_per_fence}] $last]
  }
  set spans [lmap group $groups {lrange [pin_cells $group] 1 2}]
  set fences {}
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $spans $k] low high
    set x_low [expr {$k == 0 ? max([$::core xMin], $low - [dbu $::row_halo_x]) \
      : ([lindex $spans [expr {$k - 1}] 1] + $low) / 2}]
    set x_high [expr {$k == $count - 1 ? min([$::core xMax], $high + [dbu $::row_halo_x]) \
      : ($high + [lindex $spans [expr {$k + 1}] 0]) / 2}]
    lappend fences ${prefix}_$k [lindex $groups $k] $x_low $x_high
  }
  return $fences
}

# Where the element bus ends and the beam bus begins, the two outer fences
# meet halfway as well
set spans {}
foreach {fence names x_low x_high} [concat [bus_fences element_registers $element_pins] \
    [bus_fences beam_registers $beam_pins]] {
  lappend spans [list $fence $names $x_low $x_high]
}
set spans [lsort -integer -index 2 $spans]
for {set k 1} {$k < [llength $spans]} {incr k} {
  set west_high [lindex $spans [expr {$k - 1}] 3]
  set east_low [lindex $spans $k 2]
  if {$west_high > $east_low} {
    set middle [expr {($west_high + $east_low) / 2}]
    lset spans [expr {$k - 1}] 3 $middle
    lset spans $k 2 $middle
  }
}

foreach {fence names x_low x_high} [concat {*}$spans] {
  set cells [lindex [pin_cells $names] 0]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows [expr {max(2, int(ceil($area / $fence_fill / ($x_high - $x_low) / $row_height)))}]
  set y_low [$core yMin]
  set y_high [expr {$y_low + $rows * $row_height}]
  set region [odb::dbRegion_create $block $fence]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $fence]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "floorplan: fence $fence holds [llength $cells] cells in [um [expr {$x_high - $x_low}]] x [um [expr {$y_high - $y_low}]] um"
}

# Placement blockages
# Global placement keeps out of the middle channel, which the tile pins cross
# on straight wires. From placement on a hard blockage keeps every cell but
# the clk_core trunk's out of it (flow/top/fences.tcl).
create_blockage -region [list [um $column_x] [um $lower_top] [um $east_edge] [um $upper_y]] -soft

report_design_area
save_stage
