# Power grid of the top: rails, the M8 and M9 mesh, and drops to tiles and SRAMs

source flow/common/setup.tcl
source flow/top/settings.tcl

open_stage
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Tile columns and channels
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_boxes [$inst getBBox]
  }
}
set column_xs [lsort -integer -unique [lmap box $tile_boxes {$box xMin}]]
set row_ys [lsort -integer -unique [lmap box $tile_boxes {$box yMin}]]
set tile_width [[lindex $tile_boxes 0] getDX]
set tile_height [[lindex $tile_boxes 0] getDY]
set column_step [expr {[lindex $column_xs 1] - [lindex $column_xs 0]}]
set lower_top [expr {[lindex $row_ys 0] + $tile_height}]
set upper_top [expr {[lindex $row_ys 1] + $tile_height}]
set east_edge [expr {[lindex $column_xs end] + $tile_width}]

# M5 strap pairs
# A VDD and VSS pair stands in the middle of every vertical channel and at
# twelfths of the column step between, so that the middle channel's rails meet
# straps where the channels cross.
set m5_pitch [expr {$column_step / 12}]
set pair_width [expr {2 * round($m5_strap_width * $dbu) + round($m5_pair_spacing * $dbu)}]
set channel_middle [expr {[lindex $column_xs 0] + $tile_width + ($column_step - $tile_width) / 2}]
set m5_offset [expr {($channel_middle - $pair_width / 2 - [$core xMin]) % $m5_pitch}]

# Wire-only zones
# pdngen cuts its straps around obstructions. We block M5 for it over the
# vertical channels, the middle channel within each column and the east
# margin beside the tiles, where tile pins join on straight M4 and M5 wires,
# and take the blockages away again once the grid stands.
set m5 [$tech findLayer M5]

# Feeds of the middle channel
# The channel's rails carry the current of the clk_core trunk's buffers in the
# middle of each column: the upper tile's driver, the channel tap and, in the
# first column, the feed. Fed only where the vertical channels cross, they
# lay up to 58 um of rail from a strap, and the channel dropped 4.5% at
# sign-off's IR check. In each column the two strap pairs nearest the upper
# tile's clock pin, one on either side and clear of its clock pins, therefore
# run across the channel too. Each pair has a tile pin track between its two
# straps and keeps clear of the next, so the straight wires across the
# channel keep their tracks.
set feed_margin [expr {round(0.3 * $dbu)}]
set clock_pin_margin [expr {round(0.6 * $dbu)}]
proc upper_clock_pin {x} {
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::tile_master && [$box xMin] == $x && [$box yMin] == [lindex $::row_ys 1]} {
      set pin [[$inst findITerm clk_core] getBBox]
      return [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
  error "no upper tile at x [um $x]"
}
proc channel_feed_windows {x} {
  set clock_x [upper_clock_pin $x]
  set west ""
  set east ""
  set pair_x [expr {[$::core xMin] + $::m5_offset}]
  while {$pair_x < $x + $::tile_width} {
    set low [expr {$pair_x - $::feed_margin}]
    set high [expr {$pair_x + $::pair_width + $::feed_margin}]
    if {$low > $x && $high < $clock_x - $::clock_pin_margin} {
      set west [list $low $high]
    } elseif {$east eq "" && $low > $clock_x + $::clock_pin_margin && $high < $x + $::tile_width} {
      set east [list $low $high]
    }
    set pair_x [expr {$pair_x + $::m5_pitch}]
  }
  if {$west eq "" || $east eq ""} {
    error "no strap pair on both sides of the clock pin of the upper tile at x [um $x]"
  }
  puts "pdn: middle channel fed at x [um [lindex $west 0]] to [um [lindex $west 1]] and [um [lindex $east 0]] to [um [lindex $east 1]]"
  list $west $east
}

set wire_zones [list [list $east_edge [lindex $row_ys 0] [$die xMax] $upper_top]]
foreach x $column_xs {
  set from $x
  foreach window [channel_feed_windows $x] {
    lappend wire_zones [list $from $lower_top [lindex $window 0] [lindex $row_ys 1]]
    set from [lindex $window 1]
  }
  lappend wire_zones [list $from $lower_top [expr {$x + $tile_width}] [lindex $row_ys 1]]
  if {$x != [lindex $column_xs end]} {
    foreach y $row_ys {
      lappend wire_zones [list [expr {$x + $tile_width}] $y [expr {$x + $column_step}] [expr {$y + $tile_height}]]
    }
  }
}
set obstructions {}
foreach zone $wire_zones {
  lappend obstructions [odb::dbObstruction_create $block $m5 {*}$zone]
}

# Rails and mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_pair_spacing \
  -pitch [um $m5_pitch] -offset [um $m5_offset]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The via stack from M5 to M8 passes V6, whose cuts need 78 nm of pitch. Its
# pads on M6 span the M8 strap's height unless the rows of cuts are limited:
# 20 rows gave pads 1.536 um tall, over the deck's 640 nm maximum width of M6
# (M6.W.2), and 8 rows give 0.600 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
# Vias from M8 to M9 at the default pitch break the deck's cut rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tiles bring their supply on M6 straps. M7 straps cross them and meet the
# M8 mesh above.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -starts_with POWER -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid tiles -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 2.56
# V6 between the tile's M6 straps and our M7 needs 78 nm of cut pitch.
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs
# The SRAMs' supply pins are M4 bars across the macro; M5 straps over them drop
# from the mesh.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -starts_with POWER -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width $m5_strap_width -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
# The via stack from M5 to M8 passes V6, whose cuts need 78 nm of pitch, in
# at most 8 rows as in the core grid.
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# The chip feeds the mesh from bumps, which signoff takes as power sources, so
# the grid gets no supply pins: pins at its edges would feed it from there.
pdngen -dont_add_pins -failed_via_report $out_dir/failed_vias.rpt
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Supply check
# With no supply pins, every shape must join the one grid of its net.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

save_stage
