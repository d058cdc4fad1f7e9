# Clock tree and cell mix of a tile stage, held to the tile's limits; any miss fails the run

source flow/common/setup.tcl
source flow/tile/settings.tcl

read_db [flow_setting FLOW_INPUT]
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[has_routes]} {
  read_extracted_wires [flow_setting FLOW_OUT_DIR]/measure.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set misses 0
proc figure {name value limit unit} {
  set verdict [expr {$value <= $limit ? "ok" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr ::misses
  }
  puts [format "measure: %-28s %8.1f %-3s limit %6.1f  %s" $name $value $unit $limit $verdict]
}

# Insertion delay and spread of the late arrivals at the registers, at the
# slow corner, by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [lmap pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  if {![llength $arrivals]} {
    error "measure: $name reaches no register"
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  figure "insertion delay $name" $latest $insertion_limit ps
  figure "arrival spread $name" [expr {$latest - $earliest}] $spread_limit ps
}

# Hold buffers against the cell area, and the share of SLVT cells; taps,
# fillers and spares are no cells here
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set spares 0
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $size}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + $size}]
  incr cells
  if {[string match $hold_buffer_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $size}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "measure: %d cells, %.1f um2, and %d spares, %.1f um2" $cells $area $spares $spare_area]
figure "hold buffer area" [expr {100 * $hold_area / $area}] $hold_area_limit %
figure "SLVT cells" [expr {100.0 * $slvt / $cells}] $slvt_limit %

if {$misses} {
  error "measure: $misses figures over their limits"
}
