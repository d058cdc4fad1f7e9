# Tile floorplan: the fixed die, its rows and tracks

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
puts [format "floorplan: %.1f um2 of cells with %d scan flops" $cell_area $flops]

# The die and its rows are fixed inputs (settings): release 1.1's outline
# and core. The netlist's area only tells how full the core will be; the
# floorplan check holds the placed utilization, spares included, to the
# target.
lassign $die_size die_width die_height
set core_top [expr {$core_margin + $core_rows * $row_height}]
set core_right [expr {$die_width - $core_margin}]
set rows $core_rows
foreach {value step name} [list $die_width $width_step width $die_height $height_step height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: the fixed die $name $value um is no multiple of $step um"
  }
}
if {int(round($die_width / $width_step)) % 2 == 0} {
  error "floorplan: the fixed die width $die_width um is an even count of $width_step um steps"
}
if {$core_top > $die_height - $core_margin + 1e-6} {
  error "floorplan: $core_rows rows do not fit in the fixed die height $die_height um"
}
set west_pins [llength [get_ports {bsum_in_* scan_in*}]]
if {$core_rows * $row_height < 2 * $west_pins * $height_step} {
  error "floorplan: $core_rows rows leave less than two M4 tracks for each of the $west_pins west pins"
}
puts [format "floorplan: fixed core %.1f um2, %.1f%% of it for the netlist's cells with scan" \
  [expr {($core_right - $core_margin) * ($core_top - $core_margin)}] \
  [expr {100 * $cell_area / (($core_right - $core_margin) * ($core_top - $core_margin))}]]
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
