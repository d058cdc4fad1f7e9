# A layout with one known fault, which the placement stage, the floorplan
# check or the measure of the clock tree has to refuse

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
  plain_flop {
    # One scan flop back to its plain twin, in place and on the same nets
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> tail]} {
        break
      }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQN$tail] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
      }
    }
    $plain setOrient $orient
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
  }
  slow_clock {
    # A string of small buffers ahead of the root of the clk_core tree
    set root [[$block findBTerm clk_core] getNet]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set anchor [[lindex [$root getITerms] 0] getInst]
    lassign [$anchor getLocation] x y
    set loads [$root getITerms]
    set net $root
    for {set k 0} {$k < 12} {incr k} {
      set buffer [odb::dbInst_create $block $master fault_clock_$k]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block fault_clock_$k]
      [$buffer findITerm Y] connect $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  slvt {
    # Half of the logic cells in SLVT, the clock tree and the spares left as
    # they are
    read_lef $::env(FLOW_SLVT_LEF)
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[string match clkbuf* [$inst getName]] || [string match spare_* [$inst getName]] || [regexp {^(SDF|ICG)} $name]} {
        continue
      }
      if {[incr count] % 2 == 0 && [regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
        set master [[ord::get_db] findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
        }
      }
    }
  }
  spare_island {
    # The spare island of the south-west corner gone, with its tie nets. The
    # spares and their nets are dont_touch, which has to go first.
    set nets [lmap level {high low} {$block findNet spare_r0_c0_$level}]
    foreach net $nets {
      $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      if {[string match spare_r0_c0_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  spare_chain {
    # A spare flop's scan input moved onto the scan input net of a chain flop
    set chain_net ""
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set chain_net [[$inst findITerm SI] getNet]
        break
      }
    }
    set spare [$block findInst spare_r1_c1_sdfh_0]
    if {$chain_net eq "" || $spare eq "NULL"} {
      error "faults: no chain flop or no spare flop to join"
    }
    $spare setDoNotTouch 0
    [$block findNet spare_r1_c1_low] setDoNotTouch 0
    set iterm [$spare findITerm SI]
    $iterm disconnect
    $iterm connect $chain_net
  }
  crowded {
    # Every scan flop of the function doubled in place under a new name,
    # which takes the utilization well past its target
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && ![string match spare_* [$inst getName]]} {
        set copy [odb::dbInst_create $block $master [$inst getName]_copy]
        $copy setOrient [$inst getOrient]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
      }
    }
  }
  default {
    error "faults: unknown fault $::env(FLOW_FAULT)"
  }
}

if {[file extension $::env(FLOW_OUTPUT)] eq ".def"} {
  write_def $::env(FLOW_OUTPUT)
} else {
  write_db $::env(FLOW_OUTPUT)
}
