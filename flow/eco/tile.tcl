# Tile ECO of release 1.1 on the routed tile of release 1.0: the contribution flag

source flow/common/setup.tcl
source flow/tile/settings.tcl
source flow/eco/settings.tcl
source flow/eco/supply_vias.tcl

open_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use [lsearch -all -inline -not [flow_setting FLOW_DONT_USE] SDF*]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }
}

proc center_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Buffers and inverters by their function, for walking trees and chains
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Objects of release 1.0
# The ready net is the one into the first stage of the ready synchronizer. In
# release 1.0 it carries control.ready through one inverter of its QN, and it
# also drives the tree of the partial sums' gating.
set ready_first [find_inst $ready_sync_first]
set ready_net [pin_net $ready_first D]
set ready_driver [driver_of $ready_net]
set ready_qn [pin_net [find_inst $ready_flop] QN]
if {$ready_driver eq "" || ![string match INV* [[[$ready_driver getInst] getMaster] getName]]
    || [pin_net [$ready_driver getInst] A] ne $ready_qn} {
  error "eco: [$ready_net getName] is not control.ready through one inverter"
}
set ready_loads [loads_of $ready_net]
puts "eco: ready net [$ready_net getName], [llength $ready_loads] loads"

# Load enable of the active matrix: the qualified load, or the reset
set enable_net [pin_net [find_inst $active_gate] ENA]
puts "eco: matrix enable [$enable_net getName]"

# Nets of the reset tree that carry reset_n itself (an odd count of
# inversions after the reset register's QN, which carries the complement)
set reset_start [pin_net [find_inst $reset_flop] QN]
set queue [list [list $reset_start 0]]
set reset_nets {}
set visited {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  if {$inverted} {
    lappend reset_nets $net
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      continue
    }
    set output [output_of $inst]
    set flip [string match INV* [[$inst getMaster] getName]]
    lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
  }
}
puts "eco: [llength $reset_nets] nets of the reset tree carry reset_n"

# Core scan chains, traced from each scan_out back to its scan_in through
# the flops' SI pins and any buffers between them
proc trace_chain {index} {
  set out [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[driver_of $out] getInst]
  set end_net [pin_net $buffer A]
  set net $end_net
  set flops {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
      set net [pin_net $inst SI]
    } elseif {[is_repeater $inst]} {
      set net [pin_net $inst A]
    } else {
      error "eco: chain $index passes [$inst getName]"
    }
  }
  set port [$::block findBTerm "scan_in\[$index\]"]
  if {[$port getNet] ne $net} {
    error "eco: chain $index does not reach scan_in\[$index\]"
  }
  list $buffer $end_net [llength $flops] [lindex $flops 0] [lindex $flops end]
}

# The new flop joins the shortest core chain, at its end
set chain ""
foreach index $core_chains {
  lassign [trace_chain $index] buffer end_net length last
  puts "eco: chain $index has $length flops, ending on [$last getName]"
  if {$chain eq "" || $length < [lindex $chain 3]} {
    set chain [list $index $buffer $end_net $length $last]
  }
}
lassign $chain chain_index out_buffer chain_end chain_length chain_last
puts "eco: the flag ends chain $chain_index, now [expr {$chain_length + 1}] flops"

# Cells of the change
# Each new cell starts at the middle of what it connects to. The gate sits
# on the ready net, the flop and its next-state gate between the enable's
# driver and the gate.
set gate_site [center_of [concat [list $ready_driver] $ready_loads]]
set flag_site [center_of [list $ready_driver [driver_of $enable_net]]]

proc new_cell {master name site} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: could not make $name"
  }
  $cell setLocation {*}$site
  $cell setPlacementStatus PLACED
  return $cell
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: could not make net $name"
  }
  return $net
}

# The reset_n net nearest the flag, for the next-state gate
set reset_net ""
foreach net $reset_nets {
  foreach iterm [loads_of $net] {
    set gap [distance [center_of [list $iterm]] $flag_site]
    if {$reset_net eq "" || $gap < $reset_gap} {
      set reset_net $net
      set reset_gap $gap
    }
  }
}
puts "eco: reset_n from [$reset_net getName]"

# Clock and scan enable from the core flop nearest the flag. Its leaf of the
# tree takes one sink more.
set nearest ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set clock [pin_net $inst CLK]
  if {![string match *clk_core* [$clock getName]]} {
    continue
  }
  set gap [distance [$inst getLocation] $flag_site]
  if {$nearest eq "" || $gap < $nearest_gap} {
    set nearest $inst
    set nearest_gap $gap
  }
}
set clock_net [pin_net $nearest CLK]
set scan_enable_net [pin_net $nearest SE]
puts "eco: clock [$clock_net getName] and scan enable [$scan_enable_net getName] as at [$nearest getName]"

# Edits, inside one session of incremental global routing. The fillers go
# first and come back once the new cells have their sites.
remove_fillers

# Placed cells of release 1.0, which must not move
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
global_route -start_incremental

set flag [new_cell $flag_master $flag_name $flag_site]
set inverter [new_cell $inverter_master eco_flag_inverter $flag_site]
set next [new_cell $next_master eco_flag_logic $flag_site]
set gate [new_cell $gate_master eco_ready_gate $gate_site]
set new_cells [list $flag $inverter $next $gate]

set flag_n [new_net eco_flag_n]
set flag_net [new_net eco_flag]
set next_net [new_net eco_flag_d]
set contributes_net [new_net eco_contributes]

# The flag register: set by the load, cleared by the reset with priority.
# The enable is the load or the reset, so reset_n & (flag | enable) is
# reset_n & (flag | load).
[$flag findITerm CLK] connect $clock_net
[$flag findITerm D] connect $next_net
[$flag findITerm SE] connect $scan_enable_net
[$flag findITerm QN] connect $flag_n
[$inverter findITerm A] connect $flag_n
[$inverter findITerm Y] connect $flag_net
[$next findITerm A1] connect $enable_net
[$next findITerm A2] connect $flag_net
[$next findITerm B] connect $reset_net
[$next findITerm Y] connect $next_net

# The gate takes over every load of the ready net
foreach iterm $ready_loads {
  $iterm disconnect
  $iterm connect $contributes_net
}
[$gate findITerm A] connect $ready_net
[$gate findITerm B] connect $flag_net
[$gate findITerm Y] connect $contributes_net

# Synthesis fed the ready register's own hold term from a leaf of that tree,
# which now carries the gated value. Every cell in the tree that drives a
# register other than the partial sums takes ready straight from the
# register again, at the polarity it had in the tree.
set queue [list [list $contributes_net 0]]
set rewired {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend queue [list [[output_of $inst] getNet] [expr {$inverted ^ $flip}]]
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set output_net [[output_of $inst] getNet]
    foreach load [loads_of $output_net] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [string match {cascade.partial_*} [$register getName]]} {
        continue
      }
      set source [expr {$inverted ? $ready_qn : $ready_net}]
      lappend rewired $net $source
      $iterm disconnect
      $iterm connect $source
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] of [$register getName] takes ready ungated"
      break
    }
  }
}

# Scan: the chain's last flop feeds the flag, whose QN feeds the output
# buffer. Both run across the tile, so a buffer at each end keeps the long
# wires off the QN pins: the last flop's also drives bsum_out_swap and the
# like, whose output budget has no room for them.
set last_site [$chain_last getLocation]
set scan_in_buffer [new_cell $scan_in_buffer_master eco_scan_in_buffer $last_site]
set scan_out_buffer [new_cell $scan_out_buffer_master eco_scan_out_buffer $flag_site]
lappend new_cells $scan_in_buffer $scan_out_buffer
set scan_in_net [new_net eco_scan_in]
set scan_out_net [new_net eco_scan_out]
[$scan_in_buffer findITerm A] connect $chain_end
[$scan_in_buffer findITerm Y] connect $scan_in_net
[$flag findITerm SI] connect $scan_in_net
[$scan_out_buffer findITerm A] connect $flag_n
[$scan_out_buffer findITerm Y] connect $scan_out_net
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $scan_out_net

# Every chain as it now stands, in the stitch's own terms
foreach index [concat $core_chains [llength $core_chains]] {
  lassign [trace_chain $index] buffer end_net length last first
  puts [format "stitch: chain %d, %d flops from %s to %s" $index $length [$first getName] [$last getName]]
}

# Only the new cells move to legal sites
proc place_new_cells {} {
  foreach name [dict keys $::placed] {
    [$::block findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement
  foreach name [dict keys $::placed] {
    [$::block findInst $name] setPlacementStatus PLACED
  }
}
place_new_cells

set moved {}
dict for {name location} $placed {
  if {[[$block findInst $name] getLocation] ne $location} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] placed cells moved: [lrange $moved 0 9]"
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts [format "eco: %s (%s) at %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Wires of every net whose pins changed go, so that they are routed anew
set touched [concat [list $ready_net $chain_end] $rewired]
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets routed anew"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Fill again, and supplies of the new cells
filler_placement $filler_masters
check_placement -verbose
connect_supplies

# Supply vias beside the new cells' V1 cuts, and room around all of them
set room [expr {int(round($supply_via_room * $dbu))}]
set reports [flow_setting FLOW_OUT_DIR]
proc route_changes {} {
  global room reports new_cells route_bottom route_top
  puts "eco: [eco_trim_supply_vias $new_cells $room] supply V1 arrays trimmed beside the new cells"
  set blockages [eco_supply_blockages $room]
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
route_changes

# Repair of what the change touched, on extracted wires. Every other cell
# and net is held, so repair can size only the new cells and buffer only the
# nets that the change routed anew. The tile met timing and its limits
# before the change, so no margin is asked for.
read_extracted_wires $reports/eco.spef
set held_nets [lmap net [$block getNets] {
  if {[lsearch -exact $touched $net] >= 0 || [$net getSigType] in {POWER GROUND}} { continue }
  $net getName
}]
set held_cells [lmap inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  $inst getName
}]
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
set before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]
set after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]
if {$after eq $before} {
  global_route -end_incremental
  puts "eco: repair changed nothing"
} else {
  set count [llength [$block getInsts]]
  puts "eco: repair changed the cells, now [expr {$count - [llength $before]}] more; they are placed and routed"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]] && [lsearch $new_cells $inst] < 0} {
      lappend new_cells $inst
    }
  }
  remove_fillers
  place_new_cells
  foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement $filler_masters
  check_placement -verbose
  connect_supplies
  route_changes
}
check_antennas -report_file $reports/antenna.rpt

save_stage
