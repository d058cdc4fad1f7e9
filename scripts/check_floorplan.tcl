# Holds a placed tile DEF to the floorplan targets; any miss fails the run

source flow/tile/settings.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  puts "floorplan: MISS $text"
  incr ::misses
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Outline: about 3:2, long side south
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set ratio [expr {$width / $height}]
puts [format "floorplan: die %.3f x %.3f um, ratio %.3f" $width $height $ratio]
if {abs($ratio - $aspect_ratio) > 0.05 * $aspect_ratio} {
  miss [format "outline ratio %.3f, not %.2f" $ratio $aspect_ratio]
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  miss "die does not start at the origin"
}
if {abs($width / $width_step - round($width / $width_step)) > 1e-6} {
  miss "width is no multiple of $width_step um"
}
if {abs($height / $height_step - round($height / $height_step)) > 1e-6} {
  miss "height is no multiple of $height_step um"
}

# Utilization of cells, taps and spares over the core, at most the target
# once repair is in
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
  }
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
set utilization [expr {($cell_area + $spare_area) / $core_area}]
set least [expr {$core_utilization / (1 + $repair_growth) - 0.04}]
puts [format "floorplan: utilization %.1f%% with the spares (cells and taps %.1f%%, spares %.2f%%), between %.1f%% and %.1f%%" \
  [expr {100 * $utilization}] [expr {100 * $cell_area / $core_area}] [expr {100 * $spare_area / $core_area}] \
  [expr {100 * $least}] [expr {100 * $core_utilization}]]
if {$utilization < $least || $utilization > $core_utilization} {
  miss [format "utilization %.1f%% with the spares, outside %.1f%% to %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $core_utilization}]]
}

# Keep-outs: cells inside the core, pins clear of the corners
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getSigType] ni {POWER GROUND} &&
          min($x, $width - $x) < $edge_margin - 1e-6 && min($y, $height - $y) < $edge_margin - 1e-6} {
        miss "[$bterm getName] is within $edge_margin um of a corner"
      }
    }
  }
}

# Scan flops: every flop of the function carries scan
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^SDF} $master]} {
    incr scan_flops
    incr flops
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    incr flops
  }
}
set share [expr {$flops ? double($scan_flops) / $flops : 0.0}]
puts [format "floorplan: %d of %d function flops carry scan, %.2f%%" $scan_flops $flops [expr {100 * $share}]]
if {$flops == 0 || $share < $scan_share} {
  miss [format "scan flop share %.2f%%, %d flops without scan" [expr {100 * $share}] [expr {$flops - $scan_flops}]]
}

# Spare islands: every island of the grid with its cells, and the spare
# flops off the chains
source scripts/spare_islands.tcl
lassign [check_spare_islands $block $spare_rows $spare_columns $spare_cells $spare_tie_high $spare_tie_low] \
  spare_misses spares
puts [format "floorplan: spares: %d islands, %d cells, %.1f um2, %d flops" [dict get $spares islands] \
  [dict get $spares cells] [dict get $spares area] [dict get $spares flops]]
foreach entry $spare_misses {
  lassign $entry kind text
  miss "[expr {$kind eq "spare_scan" ? "spare flop" : "spare"}] $text"
}

# Layers: M1 to M6 only
set allowed {M1 M2 M3 M4 M5 M6}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni $allowed} {
        miss "[$net getName] has a shape on $layer"
      }
    }
  }
}

# Pins: supplies on M6, and side, position and layer of each signal
set pins {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          miss "[$bterm getName] has a pin on [[$box getTechLayer] getName], not M6"
        }
      }
    }
    continue
  }
  if {[llength $bpins] != 1} {
    miss "[$bterm getName] has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  if {$side in {west east}} {
    set grid [$block findTrackGrid [$box getTechLayer]]
    lassign [$grid getGridPatternY 0] origin count step
    set along [expr {round($y * $dbu)}]
  } else {
    set grid [$block findTrackGrid [$box getTechLayer]]
    lassign [$grid getGridPatternX 0] origin count step
    set along [expr {round($x * $dbu)}]
  }
  if {($along - $origin) % $step != 0} {
    miss "[$bterm getName] is off the $layer tracks"
  }
  dict set pins [$bterm getName] [list $side $x $y $layer]
}

proc pin {name} {
  if {![dict exists $::pins $name]} {
    miss "$name has no pin"
    return {none 0 0 none}
  }
  dict get $::pins $name
}

proc expect {name side layer} {
  lassign [pin $name] found x y on
  if {$found ne $side || $on ne $layer} {
    miss "$name is on the $found edge on $on, not the $side edge on $layer"
  }
}

# West and east: outputs at the heights of their inputs, in bit order
foreach name [dict keys $pins] {
  if {![regexp {^(bsum_in_|scan_in)(.*)$} $name -> head tail]} {
    continue
  }
  set partner [expr {$head eq "bsum_in_" ? "bsum_out_" : "scan_out"}]$tail
  expect $name west $pin_layer_horizontal
  expect $partner east $pin_layer_horizontal
  if {abs([lindex [pin $name] 2] - [lindex [pin $partner] 2]) > 1e-6} {
    miss "$partner is not at the height of $name"
  }
}
foreach base {bsum_in_data scan_in} {
  set bits {}
  foreach name [dict keys $pins] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] && $bus eq $base} {
      lappend bits $bit
    }
  }
  set previous -1
  foreach bit [lsort -integer $bits] {
    set y [lindex [pin "$base\[$bit\]"] 2]
    if {$y <= $previous} {
      miss "$base\[$bit\] is out of order"
    }
    set previous $y
  }
}

# South and north: feedthroughs in the east half, north exit at the same x,
# the tile's own pin at W - x
set partners {
  {^ft_feed_in_(.*)$}           ft_feed_out_\\1  feed_\\1
  {^ft_ring_(en|busy|in)_in$}   ft_ring_\\1_out  ring_\\1
  {^ft_ring_out_out$}           ft_ring_out_in   ring_out
}
set through 0
foreach name [dict keys $pins] {
  foreach {pattern north own} $partners {
    if {![regexp $pattern $name]} {
      continue
    }
    incr through
    set north [regsub $pattern $name $north]
    set own [regsub $pattern $name $own]
    expect $name south $pin_layer_vertical
    expect $north north $pin_layer_vertical
    expect $own south $pin_layer_vertical
    set x [lindex [pin $name] 1]
    if {$x <= $width / 2} {
      miss "$name is not in the east half"
    }
    if {abs([lindex [pin $north] 1] - $x) > 1e-6} {
      miss "$north is not above $name"
    }
    if {abs([lindex [pin $own] 1] - ($width - $x)) > 1e-6} {
      miss "$own is not at W - x of $name"
    }
  }
}
if {$through == 0} {
  miss "no feedthrough pins found"
}

# Clocks, resets and scan enable within 2 um of the middle of the south edge
foreach name {clk_core ring_clk rst_n ring_rst_n scan_en} {
  expect $name south $pin_layer_vertical
  if {abs([lindex [pin $name] 1] - $width / 2) > 2.0} {
    miss "$name is not in the middle of the south edge"
  }
}

puts "floorplan: [dict size $pins] pins, $misses misses"
if {$misses} {
  error "floorplan: $misses targets missed"
}
