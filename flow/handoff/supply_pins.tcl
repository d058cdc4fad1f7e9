# Supply pins of a block on the straps of its upper layers, for its abstract.
# The grid was built without pins, since the chip feeds it from bumps, so the
# pins go only into this copy of the database.

source flow/common/setup.tcl

read_db [flow_setting FLOW_INPUT]
set block [ord::get_db_block]
set layers [flow_setting FLOW_SUPPLY_LAYERS]

foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "supply pins: no net $name"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $use
  set pin [odb::dbBPin_create $bterm]
  set counts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      dict incr counts [$layer getName]
    }
  }
  $pin setPlacementStatus FIRM
  foreach layer $layers {
    if {![dict exists $counts $layer]} {
      error "supply pins: $name has no strap on $layer"
    }
    puts "supply pins: $name [dict get $counts $layer] straps on $layer"
  }
}

write_db [flow_setting FLOW_OUTPUT]
