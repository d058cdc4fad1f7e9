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
set wire_zones [list [list $east_edge [lindex $row_ys 0] [$die xMax] $upper_top]]
foreach x $column_xs {
  lappend wire_zones [list $x $lower_top [expr {$x + $tile_width}] [lindex $row_ys 1]]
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
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.5
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The via stack from M5 to M8 passes V6, whose cuts need 78 nm of pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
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
# The via stack from M5 to M8 passes V6, whose cuts need 78 nm of pitch.
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078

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
