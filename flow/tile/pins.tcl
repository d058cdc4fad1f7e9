# Tile pins as placed R0, all on tracks

source flow/common/setup.tcl
source flow/tile/settings.tcl

open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Track positions in um along an edge: offset, pitch and count of a layer
proc track_grid {layer axis} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}] $count
}

# Ports of a query, by base name and then by bit
proc sorted_ports {patterns} {
  set keyed {}
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set base $name
      set bit -1
    }
    lappend keyed [list $base $bit $name]
  }
  lmap entry [lsort -index 0 [lsort -index 1 -integer $keyed]] { lindex $entry 2 }
}

# Count evenly spread track indices between first and last
proc spread {count first last} {
  if {$count == 1} {
    return [list [expr {($first + $last) / 2}]]
  }
  set step [expr {double($last - $first) / ($count - 1)}]
  if {$step < 2} {
    error "pins: $count pins do not fit between tracks $first and $last"
  }
  set indices {}
  for {set k 0} {$k < $count} {incr k} {
    lappend indices [expr {$first + int(round($k * $step))}]
  }
  return $indices
}

proc place_on {port layer x y} {
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# West and east edges on M4
# Each cascade output leaves at the height of its input, and each scan output
# at the height of its scan input.
lassign [track_grid $pin_layer_horizontal y] y_origin y_pitch y_count
set low [expr {int(ceil(($edge_margin - $y_origin) / $y_pitch))}]
set high [expr {int(floor(($height - $edge_margin - $y_origin) / $y_pitch))}]
set west [concat [sorted_ports {bsum_in_*}] [sorted_ports {scan_in*}]]
foreach port $west index [spread [llength $west] $low $high] {
  set y [expr {$y_origin + $index * $y_pitch}]
  place_on $port $pin_layer_horizontal 0 $y
  regsub {^bsum_in_} $port bsum_out_ partner
  regsub {^scan_in} $partner scan_out partner
  place_on $partner $pin_layer_horizontal $width $y
}

# South and north edges on M5
# A feedthrough enters the south edge in the east half at x and leaves the
# north edge at the same x; the tile's own pin of the same signal sits at
# W - x, where the mirrored tile above has its feedthrough exit.
lassign [track_grid $pin_layer_vertical x] x_origin x_pitch x_count
set middle [expr {int(round(($width / 2 - $x_origin) / $x_pitch))}]
if {abs($x_origin + $middle * $x_pitch - $width / 2) > 1e-6} {
  error "pins: the middle of the south edge is off the M5 tracks"
}
set partners {
  {^ft_feed_in_(.*)$}           ft_feed_out_\\1  feed_\\1
  {^ft_ring_(en|busy|in)_in$}   ft_ring_\\1_out  ring_\\1
  {^ft_ring_out_out$}           ft_ring_out_in   ring_out
}
set through {}
foreach port [sorted_ports {ft_*}] {
  foreach {pattern north own} $partners {
    if {[regexp $pattern $port]} {
      lappend through [list $port [regsub $pattern $port $north] [regsub $pattern $port $own]]
    }
  }
}
set first [expr {$middle + $middle_gap}]
set last [expr {int(floor(($width - $edge_margin - $x_origin) / $x_pitch))}]
foreach entry $through index [spread [llength $through] $first $last] {
  lassign $entry port north own
  set x [expr {$x_origin + $index * $x_pitch}]
  set mirror [expr {$x_origin + ($x_count - 1 - $index) * $x_pitch}]
  if {abs($x + $mirror - $width) > 1e-6} {
    error "pins: $own at [format %.3f $mirror] is not at W - x of $port"
  }
  place_on $port $pin_layer_vertical $x 0
  place_on $north $pin_layer_vertical $x $height
  place_on $own $pin_layer_vertical $mirror 0
}

# Clocks, resets and scan enable in the middle of the south edge, clk_core on
# the axis of the mirror
set offsets {-2 -1 0 1 2}
foreach port {scan_en rst_n clk_core ring_clk ring_rst_n} offset $offsets {
  set x [expr {$x_origin + ($middle + $offset * $middle_spacing) * $x_pitch}]
  place_on $port $pin_layer_vertical $x 0
}

# Every port placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "pins: ports without a place: [lrange $loose 0 9]"
}

save_stage
