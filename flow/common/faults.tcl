# A database with one known fault, which the placement stage has to refuse

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

switch $::env(FLOW_FAULT) {
  macro {
    # A fixed macro that reaches past the die's east edge
    read_lef $::env(FLOW_MACRO_LEF)
    set master [[ord::get_db] findMaster $::env(FLOW_MACRO)]
    set macro [odb::dbInst_create $block $master fault_macro]
    set die [$block getDieArea]
    $macro setLocation [expr {[$die xMax] - [$master getWidth] / 2}] [expr {[$die yMax] / 4}]
    $macro setPlacementStatus FIRM
  }
  supply {
    # The M5 straps of VDD gone, so its rails reach no pin
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  default {
    error "faults: unknown fault $::env(FLOW_FAULT)"
  }
}

write_db $::env(FLOW_OUTPUT)
