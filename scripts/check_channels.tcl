# Channel pins and floorplan targets of the placed or routed top

set tile_master ttd_tile
set sram_master fakeram_256x64
set channel_limit 8.0
set top_signal_layer M7
set supply_layers {M8 M9}
set element_share [expr {2.0 / 3.0}]
set spare_rows 2
set spare_columns 8
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_cells {
  sdfh  SDFHx1_ASAP7_75t_R  2 low
  nand2 NAND2x1_ASAP7_75t_R 2 high
  nor2  NOR2x1_ASAP7_75t_R  2 low
  inv   INVx1_ASAP7_75t_R   2 high
  aoi22 AOI22x1_ASAP7_75t_R 1 high
  oai22 OAI22x1_ASAP7_75t_R 1 low
  oa21  OA21x2_ASAP7_75t_R  1 low
  ao21  AO21x1_ASAP7_75t_R  1 high
  xor2  XOR2x2_ASAP7_75t_R  1 low
  buf   BUFx4_ASAP7_75t_R   2 high
}
set routed [expr {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED) eq "1"}]

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

set failures 0
set checks 0
set shown [dict create]

proc fail {kind message} {
  incr ::failures
  dict incr ::shown $kind
  if {[dict get $::shown $kind] <= 10} {
    puts "channels: FAIL $kind: $message"
  }
}

proc note {message} {
  puts "channels: $message"
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc check {kind condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    fail $kind $message
  }
}

# Tracks of each routing layer, across its direction
set tracks [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  set lines [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  if {[llength $lines] > 1} {
    dict set tracks [$layer getName] [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}] [lindex $lines end]]
  }
}

proc on_track {layer across} {
  if {![dict exists $::tracks [$layer getName]]} {
    return 0
  }
  lassign [dict get $::tracks [$layer getName]] first pitch last
  expr {$across >= $first && $across <= $last && ($across - $first) % $pitch == 0}
}

proc across {layer box} {
  if {[$layer getDirection] eq "VERTICAL"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_tile {inst} {
  expr {[[$inst getMaster] getName] eq $::tile_master}
}

# Pin shapes of an instance pin as {layer box}, routing layers only
proc shapes {iterm} {
  set found {}
  foreach {layer box} [join [$iterm getGeometries]] {
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend found $layer $box
    }
  }
  return $found
}

# Edge of its instance that a pin shape touches
proc edge {inst box} {
  set outline [$inst getBBox]
  if {[$box xMin] == [$outline xMin]} {
    return west
  }
  if {[$box xMax] == [$outline xMax]} {
    return east
  }
  if {[$box yMin] == [$outline yMin]} {
    return south
  }
  if {[$box yMax] == [$outline yMax]} {
    return north
  }
  return inside
}

# Tiles in cascade order
set tiles {}
foreach inst [$block getInsts] {
  if {[is_tile $inst]} {
    lappend tiles $inst
  }
}
check tiles {[llength $tiles] == 8} "[llength $tiles] instances of $tile_master, not 8"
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
set cascade [lindex $first_tiles 0]
while {[llength $cascade] && [dict exists $next_tile [lindex $cascade end]]} {
  lappend cascade [dict get $next_tile [lindex $cascade end]]
}
check cascade {[llength $first_tiles] == 1 && [llength $cascade] == 8} \
  "the cascade has [llength $first_tiles] starts and joins [llength $cascade] tiles"

# Columns and rows of the tiles
# Tiles within half a tile of each other count as one column or row, so that a
# slightly moved tile shows up at its pins.
proc bands {values reach} {
  set starts {}
  foreach value [lsort -integer $values] {
    if {![llength $starts] || $value - [lindex $starts end] > $reach} {
      lappend starts $value
    }
  }
  return $starts
}

proc band {starts value reach} {
  for {set i 0} {$i < [llength $starts]} {incr i} {
    if {$value >= [lindex $starts $i] && $value - [lindex $starts $i] <= $reach} {
      return $i
    }
  }
  return -1
}

set half_width [expr {[[[lindex $tiles 0] getBBox] getDX] / 2}]
set half_height [expr {[[[lindex $tiles 0] getBBox] getDY] / 2}]
set xs [bands [lmap inst $tiles {[$inst getBBox] xMin}] $half_width]
set ys [bands [lmap inst $tiles {[$inst getBBox] yMin}] $half_height]
check grid {[llength $xs] == 4 && [llength $ys] == 2} "tiles stand in [llength $xs] columns and [llength $ys] rows"
set place [dict create]
foreach inst $tiles {
  dict set place $inst [list [band $xs [[$inst getBBox] xMin] $half_width] [band $ys [[$inst getBBox] yMin] $half_height]]
}

# Tile orientations
for {set k 0} {$k < [llength $cascade]} {incr k} {
  set inst [lindex $cascade $k]
  lassign [dict get $place $inst] column row
  set want_column [expr {$k < 4 ? $k : 7 - $k}]
  set want_row [expr {$k < 4 ? 0 : 1}]
  set want_orient [expr {$k < 4 ? "R0" : "MY"}]
  check orientation {$column == $want_column && $row == $want_row && [$inst getOrient] eq $want_orient} \
    "tile $k [$inst getName] is [$inst getOrient] in column $column row $row, not $want_orient in column $want_column row $want_row"
}

# Channel widths
set neighbours [dict create]
foreach a $tiles {
  foreach b $tiles {
    if {$a eq $b} {
      continue
    }
    lassign [dict get $place $a] column_a row_a
    lassign [dict get $place $b] column_b row_b
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {$row_a == $row_b && $column_b == $column_a + 1} {
      set gap [expr {[$box_b xMin] - [$box_a xMax]}]
      dict set neighbours $a,$b [list east west $gap]
      dict set neighbours $b,$a [list west east $gap]
      check channel {$gap > 0 && $gap <= round($channel_limit * $dbu)} \
        "vertical channel of [um $gap] um east of column $column_a, row $row_a"
    }
    if {$column_a == $column_b && $row_b == $row_a + 1} {
      set gap [expr {[$box_b yMin] - [$box_a yMax]}]
      dict set neighbours $a,$b [list north south $gap]
      dict set neighbours $b,$a [list south north $gap]
      check channel {$gap > 0 && $gap <= round($channel_limit * $dbu)} \
        "middle channel of [um $gap] um in column $column_a"
    }
  }
}
note "[dict size $neighbours] tile sides face a channel"

# Tile pins on tracks
set joined 0
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr joined
    foreach {layer box} [shapes $iterm] {
      check track {[on_track $layer [across $layer $box]]} \
        "[$inst getName]/[[$iterm getMTerm] getName] at [um [across $layer $box]] is off the [$layer getName] tracks"
    }
  }
}
note "$joined tile pins joined at the top"

# Aligned channel nets
# A net from one tile to its neighbour must join facing pins on one track. Two
# kinds go round a channel instead and are counted apart: the cascade's turn
# from the lower to the upper row, which leaves both tiles on the same east or
# west edge, and the ring's hand-over from one lower tile to the next, which
# leaves both on their south edges into the strip. A lower tile's own ring
# output also loops back into its feedthrough to the upper tile.
set channel_nets {}
set turns 0
set hand_overs 0
set loops 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[is_tile [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] < 2} {
    continue
  }
  set drivers [lmap iterm $pins {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] == 0} {
    continue
  }
  if {[llength $drivers] != 1} {
    fail net "[$net getName] joins [llength $pins] tile pins with [llength $drivers] tile drivers"
    continue
  }
  set driver [lindex $drivers 0]
  foreach load $pins {
    if {$load eq $driver} {
      continue
    }
    set a [$driver getInst]
    set b [$load getInst]
    set label "[$net getName] ([[$driver getMTerm] getName] to [[$load getMTerm] getName])"
    if {$a eq $b} {
      incr loops
      continue
    }
    if {![dict exists $neighbours $a,$b]} {
      fail net "$label joins tiles with no channel between them"
      continue
    }
    lassign [dict get $neighbours $a,$b] side_a side_b
    lassign [shapes $driver] layer_a box_a
    lassign [shapes $load] layer_b box_b
    if {$layer_a eq "" || $layer_b eq ""} {
      fail net "$label has a pin without a shape"
      continue
    }
    set edge_a [edge $a $box_a]
    set edge_b [edge $b $box_b]
    if {$edge_a eq $edge_b && $edge_a in {east west} && $side_a in {north south}} {
      incr turns
      continue
    }
    if {$edge_a eq "south" && $edge_b eq "south" && $side_a in {east west}
        && [lindex [dict get $place $a] 1] == 0} {
      incr hand_overs
      continue
    }
    check facing {$edge_a eq $side_a && $edge_b eq $side_b} \
      "$label leaves on the $edge_a and $edge_b edges, not facing across the channel"
    check layer {[$layer_a getName] eq [$layer_b getName]} \
      "$label changes from [$layer_a getName] to [$layer_b getName]"
    check aligned {[across $layer_a $box_a] == [across $layer_b $box_b]} \
      "$label joins tracks at [um [across $layer_a $box_a]] and [um [across $layer_b $box_b]]"
    lappend channel_nets [list $net $layer_a [across $layer_a $box_a] $a $b $side_a]
  }
}
note "[llength $channel_nets] channel nets, $turns turn nets, $hand_overs hand-overs through the strip, $loops loops"
check channel_nets {[llength $channel_nets] > 0} "no net crosses a channel"

# Routed channel nets
# Each channel net runs straight on its pins' track and layer across the
# channel, and each wire into a tile pin from the strip arrives on that pin's
# track.
if {$routed} {
  proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {![$shape isVia]} {
        lappend boxes [$shape getTechLayer] [$shape getBox]
      }
    }
    return $boxes
  }

  foreach entry $channel_nets {
    lassign $entry net layer track a b side
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {$side in {east west}} {
      set low [expr {min([$box_a xMax], [$box_b xMax])}]
      set high [expr {max([$box_a xMin], [$box_b xMin])}]
    } else {
      set low [expr {min([$box_a yMax], [$box_b yMax])}]
      set high [expr {max([$box_a yMin], [$box_b yMin])}]
    }
    set boxes [wire_boxes $net]
    check routed {[llength $boxes] > 0} "[$net getName] has no wires"
    foreach {wire_layer box} $boxes {
      if {$side in {east west}} {
        set inside [expr {[$box xMax] > $low && [$box xMin] < $high}]
      } else {
        set inside [expr {[$box yMax] > $low && [$box yMin] < $high}]
      }
      if {$inside} {
        check straight {$wire_layer eq $layer && [across $layer $box] == $track} \
          "[$net getName] jogs in the channel on [$wire_layer getName] at [um [across $wire_layer $box]]"
      }
    }
  }

  foreach inst $tiles {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set sources [lmap other [$net getITerms] {expr {[is_tile [$other getInst]] ? [continue] : $other}}]
      if {![llength $sources]} {
        continue
      }
      lassign [shapes $iterm] layer pin
      set arriving 0
      foreach {wire_layer box} [wire_boxes $net] {
        if {$wire_layer eq $layer && [$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin]
            && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
          set arriving [expr {[across $layer $box] == [across $layer $pin]}]
          break
        }
      }
      check arrival {$arriving} "[$inst getName]/[[$iterm getMTerm] getName] is not reached on its own track"
    }
  }
}

# South pin order
proc port_names {bus high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$bus\[$bit\]"
  }
  return $names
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

set die [$block getDieArea]
set split [expr {[$die xMin] + $element_share * ([$die xMax] - [$die xMin])}]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set south {}
set west {}
set elsewhere {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail ports "[$bterm getName] has no pin"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set name [string map {\\ ""} [$bterm getName]]
  check track {[on_track $layer [across $layer $box]]} "port $name is off the [$layer getName] tracks"
  check layers {[$layer getRoutingLevel] <= $top_level} "port $name is on [$layer getName], above $top_signal_layer"
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  } else {
    lappend elsewhere $name
  }
}
set south_order [lmap pair [lsort -integer -index 0 $south] {lindex $pair 1}]
set west_order [lmap pair [lsort -integer -index 0 $west] {lindex $pair 1}]
set want_south [concat $element_pins $beam_pins]
set mismatch -1
for {set i 0} {$i < max([llength $south_order], [llength $want_south])} {incr i} {
  if {[lindex $south_order $i] ne [lindex $want_south $i]} {
    set mismatch $i
    break
  }
}
check south_order {$mismatch < 0} \
  "south pin $mismatch is [lindex $south_order $mismatch], not [lindex $want_south $mismatch]"
check west_order {$west_order eq $west_pins} "west pins are [lrange $west_order 0 10] ..."
check sides {![llength $elsewhere]} "ports on other edges: [lrange $elsewhere 0 9]"
set element_end 0
set beam_start [$die xMax]
foreach pair $south {
  lassign $pair x name
  if {$name in $element_pins} {
    set element_end [expr {max($element_end, $x)}]
  } else {
    set beam_start [expr {min($beam_start, $x)}]
  }
}
check shares {$element_end < $split && $beam_start >= $split} \
  "element pins end at [um $element_end] and beam pins start at [um $beam_start], split at [um $split]"
note "[llength $south] south pins, [llength $west] west pins"

# SRAM orientations
# The walk from each SRAM's read data reaches its tile's feed (lower tile) or
# feedthrough (upper tile). It keeps off the scan inputs, through which the
# chains would lead it to other feeders. The lower feeder's SRAM faces west (R0), the
# upper's east (MY), under their column and below the lower row.
proc sram_owner {sram} {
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
        if {![$iterm isInputSignal] || [dict exists $seen $inst] || [[$iterm getMTerm] getName] in {SI SE}} {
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
    if {[dict size $found]} {
      return [dict keys $found]
    }
    set nets $next
  }
  return {}
}

set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr srams
  set owners [sram_owner $inst]
  if {[llength $owners] != 1} {
    fail sram "[$inst getName] reaches [llength $owners] tile feeds"
    continue
  }
  lassign [lindex $owners 0] owner side
  set column_box [$owner getBBox]
  set box [$inst getBBox]
  set want [expr {$side eq "lower" ? "R0" : "MY"}]
  check sram {[$inst getOrient] eq $want} "[$inst getName] feeds the $side tile and is [$inst getOrient], not $want"
  check sram {[$box xMin] >= [$column_box xMin] && [$box xMax] <= [$column_box xMax] && [$box yMax] <= [lindex $ys 0]} \
    "[$inst getName] is not under its tile's column"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach {layer pin} [shapes $iterm] {
      check track {[on_track $layer [across $layer $pin]]} \
        "[$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
    }
  }
}
check sram {$srams == 8} "$srams instances of $sram_master, not 8"

# Routing layers
# Scan: every flop of the top's function carries scan, and each of the
# top's own chains ends on a scan flop, through buffers, inverters and delay
# cells alone, at its scan_out port
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    incr flops
  }
}
note "[expr {$flops - $scan_flops}] of $flops function flops without scan"
check scan {$flops > 0 && $scan_flops == $flops} "[expr {$flops - $scan_flops}] of $flops flops carry no scan"
for {set chain 5} {$chain <= 9} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDF* $master]} {
      set end [[$driver getInst] getName]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  check scan {$end ne ""} "scan_out\[$chain\] is not driven by a chain of scan flops"
}

# Spares: every island of the grid with its cells, clear of the tiles, the
# SRAMs and the pin register fences, and the spare flops off the chains
source scripts/spare_islands.tcl
lassign [check_spare_islands $block $spare_rows $spare_columns $spare_cells $spare_tie_high $spare_tie_low] \
  spare_misses spares
incr checks
foreach entry $spare_misses {
  fail {*}$entry
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER} && ![string match spare_* [$inst getName]]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
note [format "spares: %d islands, %d cells, %.1f um2, %d flops, beside %d function cells of %.1f um2" \
  [dict get $spares islands] [dict get $spares cells] [dict get $spares area] [dict get $spares flops] $cells $cell_area]
set used [dict get $spares used]
note "spares: [llength $used] in use[expr {[llength $used] ? ": [join $used {, }]" : ""}]"

# Signals stay on M1 to M7 and the supply mesh lies on M8 and M9.
set supply_found [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        dict set supply_found [$net getName],[$layer getName] 1
      }
    }
  } elseif {$routed && [$net getWire] ne "NULL"} {
    foreach {layer box} [wire_boxes $net] {
      check layers {[$layer getRoutingLevel] <= $top_level} "[$net getName] is routed on [$layer getName]"
    }
  }
}
foreach net {VDD VSS} {
  foreach layer $supply_layers {
    check supply {[dict exists $supply_found $net,$layer]} "$net has no straps on $layer"
  }
}

if {$failures} {
  note "FAIL: $failures of $checks checks failed"
  exit 1
}
note "PASS: $checks checks"
