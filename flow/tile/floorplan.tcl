# Tile floorplan: die, rows and tracks from the netlist's area

source flow/common/setup.tcl
source flow/tile/settings.tcl

open_stage
read_constraints

# Area once scan is in and repair is done
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area * (1 + $repair_growth) / $core_utilization}]
puts [format "floorplan: %.1f um2 of cells with %d scan flops, core %.1f um2" $cell_area $flops $core_area]

# Core height, at least two M4 tracks for each pin of the west edge
set west_pins [llength [get_ports {bsum_in_* scan_in*}]]
set core_height [expr {max(sqrt($core_area / $aspect_ratio), 2 * $west_pins * $height_step)}]
set core_width [expr {max($core_area / $core_height, $aspect_ratio * $core_height)}]

# Die on the track grid; an odd count of width steps puts the middle on an M5 track
set steps [expr {int(ceil(($core_width + 2 * $core_margin) / $width_step))}]
if {$steps % 2 == 0} {
  incr steps
}
set die_width [expr {$steps * $width_step}]
set rows [expr {int(ceil($core_height / $row_height))}]
set die_height [expr {ceil(($rows * $row_height + 2 * $core_margin) / $height_step) * $height_step}]
set core_top [expr {$core_margin + $rows * $row_height}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site $site
puts [format "floorplan: die %.3f x %.3f um, %d rows" $die_width $die_height $rows]

# Tracks
# M5 carries the south and north pins. Half a pitch of offset makes the track
# grid symmetric, so the pin at W - x of a pin at x is on a track too.
source [flow_setting FLOW_PLATFORM]/openRoad/make_tracks.tcl
set m5 [[$db getTech] findLayer M5]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m5]
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

save_stage
