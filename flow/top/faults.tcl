# Faulty copies of the placed top, one fault each, for the channel check

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set fault $::env(FLOW_FAULT)

proc instances {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc move {inst dx} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] $y
}

proc turn {inst orientation} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
}

proc pin_shape {iterm} {
  foreach {layer box} [join [$iterm getGeometries]] {
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      return [list $layer $box]
    }
  }
}

proc middle {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wires of the routed copies: each path is {layer x y x y ...}
proc draw {paths} {
  dict for {net list} $paths {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $list {
      $encoder newPath [lindex $path 0] ROUTED
      foreach {x y} [lrange $path 1 end] {
        $encoder addPoint $x $y
      }
    }
    $encoder end
  }
}

# A routed stand-in: a straight wire between the pins of each net that joins
# two tiles alone, and a short wire into every tile pin that the top's cells
# drive. Fault jog moves part of one cascade hop a track up, fault late brings
# one wire in beside its pin.
proc route {fault} {
  set paths [dict create]
  set jogged 0
  set late 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set tile_pins {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ttd_tile"} {
        lappend tile_pins $iterm
      } else {
        incr others
      }
    }
    if {[llength $tile_pins] == 2 && !$others} {
      lassign [pin_shape [lindex $tile_pins 0]] layer box_a
      lassign [pin_shape [lindex $tile_pins 1]] layer box_b
      lassign [middle $box_a] xa ya
      lassign [middle $box_b] xb yb
      set hop [string match bsum_* [[[lindex $tile_pins 0] getMTerm] getName]]
      if {$fault eq "jog" && !$jogged && $hop && $ya == $yb} {
        set half [expr {($xa + $xb) / 2}]
        dict lappend paths $net [list $layer $xa $ya $half $ya] [list $layer $half [expr {$ya + 48}] $xb [expr {$ya + 48}]]
        set jogged 1
      } else {
        dict lappend paths $net [list $layer $xa $ya $xb $yb]
      }
    }
    if {$others} {
      foreach iterm $tile_pins {
        lassign [pin_shape $iterm] layer box
        lassign [middle $box] x y
        if {$fault eq "late" && !$late} {
          incr x 96
          incr y 96
          set late 1
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          dict lappend paths $net [list $layer $x [expr {$y - 500}] $x $y]
        } else {
          dict lappend paths $net [list $layer [expr {$x - 500}] $y $x $y]
        }
      }
    }
  }
  draw $paths
}

switch $fault {
  channel {
    # The east column moves 1 um east, which widens its channel past 8 um.
    set tiles [instances ttd_tile]
    set east [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
    foreach inst $tiles {
      if {[[$inst getBBox] xMin] == $east} {
        move $inst 1008
      }
    }
  }
  mirror {
    # One upper tile loses its mirror.
    foreach inst [instances ttd_tile] {
      if {[$inst getOrient] eq "MY"} {
        turn $inst R0
        break
      }
    }
  }
  shift {
    # One upper tile moves by an M5 pitch, off its partner's tracks.
    foreach inst [instances ttd_tile] {
      if {[$inst getOrient] eq "MY"} {
        move $inst 48
        break
      }
    }
  }
  sram {
    # One SRAM turns its pins away from its feeder.
    set inst [lindex [instances fakeram_256x64] 0]
    turn $inst [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
  }
  pins {
    # The first two data pins of lane 0 change places.
    set first [lindex [[$block findBTerm {elem_data[15]}] getBPins] 0]
    set second [lindex [[$block findBTerm {elem_data[14]}] getBPins] 0]
    set box_first [lindex [$first getBoxes] 0]
    set box_second [lindex [$second getBoxes] 0]
    set layer [$box_first getTechLayer]
    set shape_first [list [$box_first xMin] [$box_first yMin] [$box_first xMax] [$box_first yMax]]
    set shape_second [list [$box_second xMin] [$box_second yMin] [$box_second xMax] [$box_second yMax]]
    odb::dbBox_destroy $box_first
    odb::dbBox_destroy $box_second
    odb::dbBox_create $first $layer {*}$shape_second
    odb::dbBox_create $second $layer {*}$shape_first
  }
  mesh {
    # The M9 straps of the mesh are gone.
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
  }
  plain {
    # One scan flop goes back to its plain master.
    foreach inst [$block getInsts] {
      if {[regexp {^SDFH(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix]} {
        set nets {}
        foreach pin {D CLK QN} {
          dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQN$suffix] $name]
        $plain setLocation {*}$location
        $plain setPlacementStatus PLACED
        dict for {pin net} $nets {
          [$plain findITerm $pin] connect $net
        }
        break
      }
    }
  }
  island {
    # The spare island at the east end of the upper row gone, with its tie nets
    foreach inst [$block getInsts] {
      if {[string match spare_r1_c7_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach level {high low} {
      odb::dbNet_destroy [$block findNet spare_r1_c7_$level]
    }
  }
  chained {
    # A spare flop's scan input on the scan input net of one of the top's
    # chain flops
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set chain_net [[$inst findITerm SI] getNet]
        break
      }
    }
    set iterm [[$block findInst spare_r0_c3_sdfh_1] findITerm SI]
    $iterm disconnect
    $iterm connect $chain_net
  }
  chained_in_use {
    # The scan input of the spare flop that a metal-only change put to use on
    # the scan input net of one of the top's chain flops
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set chain_net [[$inst findITerm SI] getNet]
        break
      }
    }
    set spare ""
    foreach inst [$block getInsts] {
      if {![string match spare_*_sdfh_* [$inst getName]]} continue
      set net [[$inst findITerm QN] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set spare $inst
      }
    }
    if {$spare eq ""} {
      error "faults: no spare flop in use"
    }
    set iterm [$spare findITerm SI]
    $iterm disconnect
    $iterm connect $chain_net
  }
  routed -
  jog -
  late {
    route $fault
  }
  default {
    error "faults: unknown fault $fault"
  }
}

write_def $::env(FLOW_OUTPUT)
