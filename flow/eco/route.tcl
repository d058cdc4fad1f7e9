# Routes of the changed nets alone, in a scratch session from the patched DEF
#
# The router moves neighbours and clock trunks on an incremental route, and a
# lowered top layer stops at the old guides. Here every unchanged net becomes
# special with its shapes, so the router treats it as fixed metal, and only
# the changed nets are routed, on M2-M4. flow/eco/splice.py then takes their
# wires into the patched DEF.

source flow/common/setup.tcl
source flow/eco/settings.tcl

foreach lef [flow_setting FLOW_LEFS] {
  read_lef $lef
}
read_def [flow_setting FLOW_INPUT]
set block [ord::get_db_block]
set out [flow_setting FLOW_OUT_DIR]

set channel [open [flow_setting FLOW_CHANGED_NETS]]
set changed [split [string trim [read $channel]] \n]
close $channel

# Unchanged wires as special shapes: rectangles as boxes, vias as vias
set frozen 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
  set wire [$net getWire]
  $net setSpecial
  incr frozen
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco route: $frozen nets held as special, $shapes shapes"

foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    error "eco route: $name is not an unrouted signal net"
  }
}

# Keepouts that the ECO's own DRC asked for, in this session only
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach keepout $route_keepouts {
  lassign $keepout layer x_low y_low x_high y_high
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
}

set_routing_layers -signal $eco_bottom-$eco_top -clock $eco_bottom-$eco_top
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top -verbose 1

# Every changed net routed, and no marker of the router on one of them. The
# router's last check also marks held wires that come near a keepout, which
# exists in this session only, and would mark held wires against each other;
# both are counted and left to the DRC of the change.
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "eco route: $name has no wires"
  }
}
set channel [open $out/route_drc.rpt]
set keepout_markers 0
set held_markers 0
set touched {}
foreach line [split [read $channel] \n] {
  if {[regexp {srcs: (.*)} $line -> sources]} {
    if {[string match *obstruction* $sources]} {
      incr keepout_markers
    } else {
      incr held_markers
    }
    foreach source $sources {
      if {[regexp {^net:(.*)} $source -> name] && [lsearch -exact -sorted $changed $name] >= 0} {
        lappend touched $name
      }
    }
  }
}
close $channel
if {[llength $touched]} {
  error "eco route: markers on changed nets: [lsort -unique $touched]"
}
puts "eco route: no marker on a changed net; $keepout_markers between held wires and the keepouts, $held_markers between held wires"
write_def $out/scratch.def
