# Release 1.3 netlist change on release 1.2's routed top, in spare cells only
#
# The lock gets a register that remembers whether the previous accepted word
# came without bsum_in_valid, and the phase error register turns from a toggle
# into a flag that is set and held. Every object is found by its connections.
# No cell is added, removed, moved or resized. The changed nets lose their
# wires here and are routed again in a scratch session (flow/eco/route.tcl).

source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/eco/settings.tcl

read_db [flow_setting FLOW_INPUT]
set block [ord::get_db_block]
set changed {}

proc fail {message} {
  error "eco: $message"
}

set instance_names [lmap inst [$block getInsts] {$inst getName}]
proc register {pattern} {
  set found [lsearch -all -inline -glob $::instance_names $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern"
  }
  [ord::get_db_block] findInst [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driver"
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] has no output"
}

proc function {inst} {
  regsub {x[0-9p]+[a-z]*_ASAP7.*$} [[$inst getMaster] getName] {} name
  return $name
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Routing layers of a net's wires, by number
proc wire_levels {net} {
  set levels {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $levels
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend levels [[$shape getTechLayer] getRoutingLevel]
    }
  }
  lsort -integer -unique $levels
}

proc below_held_layers {net} {
  set levels [wire_levels $net]
  expr {[llength $levels] == 0 || [lindex $levels end] < $::held_level}
}

# Nets reached from a register output through buffers and inverters, each
# with its polarity against the register's stored value
proc output_tree {net polarity} {
  set tree [list [list $net $polarity]]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    switch [function $inst] {
      BUF {lappend tree {*}[output_tree [output_net $inst] $polarity]}
      INV {lappend tree {*}[output_tree [output_net $inst] [expr {!$polarity}]]}
    }
  }
  return $tree
}

proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed $old
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed $net
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Pin registers of the phase
set locked [register {pins.locked$*}]
set running [register {pins.running$*}]
set bsum_valid [register {pins.bsum_in_valid_q$*}]
set element_valid [register {pins.elem_valid_q$*}]
set phase_error [register {pins.phase_error_toggle$*}]

# In-phase gate: the one gate that reads both the lock register and the
# beam-sum valid register, each inverted. Its output is !in_phase.
set locked_n [pin_net $locked QN]
set bsum_nets [lmap entry [output_tree [pin_net $bsum_valid QN] 1] {
  if {[lindex $entry 1] != 1} continue
  lindex $entry 0
}]
set lock_gates {}
set word_gates {}
foreach net $bsum_nets {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[function $inst] in {BUF INV} || [[$iterm getMTerm] getName] eq "SI"} continue
    if {[lsearch [lmap input [$inst getITerms] {$input getNet}] $locked_n] >= 0} {
      lappend lock_gates $inst
    } else {
      lappend word_gates $inst
    }
  }
}
if {[llength $lock_gates] != 1 || [llength $word_gates] != 1} {
  fail "expected one in-phase gate and one word gate, found [llength $lock_gates] and [llength $word_gates]"
}
set lock_gate [lindex $lock_gates 0]
set in_phase_n [output_net $lock_gate]

# Word gate: rst_n and bsum_in_valid_q into the word valid register alone
set word_gate [lindex $word_gates 0]
set word_reset_valid [output_net $word_gate]
set word_loads [loads $word_reset_valid]
if {[llength $word_loads] != 1 || [[[lindex $word_loads 0] getMTerm] getName] ne "D"} {
  fail "the word gate [$word_gate getName] does not drive one register input"
}
set word_register_input [lindex $word_loads 0]

# running, true, from the inverter on its register output
set running_true {}
foreach iterm [loads [pin_net $running QN]] {
  if {[function [$iterm getInst]] eq "INV"} {
    lappend running_true [output_net [$iterm getInst]]
  }
}
if {[llength $running_true] != 1} {
  fail "running has [llength $running_true] inverted copies"
}
set running_true [lindex $running_true 0]

# rst_n: the net that running samples, traced back through its buffers
set reset_net [pin_net $running D]
while {[function [driver $reset_net]] eq "BUF"} {
  set reset_net [pin_net [driver $reset_net] A]
}

# !elem_valid_q nearest the lock, on a net below the held layers
set lock_place [centre $lock_gate]
set element_n {}
foreach entry [output_tree [pin_net $element_valid QN] 1] {
  lassign $entry net polarity
  if {$polarity != 1 || ![below_held_layers $net]} continue
  set cost [distance [centre [driver $net]] $lock_place]
  if {$element_n eq "" || $cost < $element_cost} {
    set element_n $net
    set element_cost $cost
  }
}
if {$element_n eq ""} {
  fail "no copy of !elem_valid_q below [lindex $held_layers 0]"
}

# Spare islands by name, and the one nearest a place
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r[0-9]+_c[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> island kind index]} {
    dict lappend islands $island $inst
  }
}
proc nearest_island {place} {
  set best ""
  dict for {name members} $::islands {
    set cost [distance [centre [lindex $members 0]] $place]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  return $best
}
proc spare {island kind index} {
  set inst [[ord::get_db_block] findInst ${island}_${kind}_${index}]
  if {$inst eq "NULL"} {
    fail "island $island has no ${kind}_$index"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "[$inst getName] is in use"
    }
  }
  lappend ::used $inst
  return $inst
}
set used {}
set island [nearest_island $lock_place]
set flop [spare $island sdfh 0]
set accepting_gate [spare $island nand2 0]
set low_gate [spare $island nor2 0]
set open_gate [spare $island oa21 0]
set phase_gate [spare $island ao21 0]
set accepted_gate [spare $island inv 0]
set word_gate_new [spare $island nor2 1]

# running comes from an inverter far from the lock. Beyond the reach of that
# inverter within the slew limit, the spare buffer of the island nearest it
# drives the long wire.
set running_place [centre [driver $running_true]]
set running_island [nearest_island $running_place]
if {[distance $running_place [centre $flop]] > $single_drive_reach} {
  set running_buffer [spare $running_island buf 0]
} else {
  set running_buffer ""
}

# clk_core leaf nearest the new register, on a net below the held layers
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    set input {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input [$iterm getNet]
      }
    }
    if {[llength $input] != 1} {
      return ""
    }
    set net [lindex $input 0]
  }
  [lindex [$net getBTerms] 0] getName
}
set flop_place [centre $flop]
set leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [loads $net]
  if {![llength $sinks] || [lsearch -not [lmap iterm $sinks {[$iterm getMTerm] getName}] CLK] >= 0} continue
  set cost [distance [centre [driver $net]] $flop_place]
  if {($leaf eq "" || $cost < $leaf_cost) && [below_held_layers $net] && [clock_root $net] eq $core_clock} {
    set leaf $net
    set leaf_cost $cost
  }
}
if {$leaf eq ""} {
  fail "no $core_clock leaf below [lindex $held_layers 0]"
}

puts "eco: island $island, running buffer [expr {$running_buffer eq "" ? "none" : [$running_buffer getName]}]"
puts "eco: lock gate [$lock_gate getName], word gate [$word_gate getName]"
puts "eco: rst_n [$reset_net getName], running [$running_true getName], !elem_valid_q [$element_n getName]"
puts "eco: clock leaf [$leaf getName], driven by [[driver $leaf] getName]"

# Lock register: rst_n and running and no bsum_in_valid in the word before.
# The word gate's output already holds rst_n and bsum_in_valid_q.
set accepting_n [new_net eco_accepting_n]
set low_next [new_net eco_bsum_was_low_next]
set low_n [new_net eco_bsum_was_low_n]
if {$running_buffer ne ""} {
  set running_far [new_net eco_running]
  rewire [$running_buffer findITerm A] $running_true
  rewire [$running_buffer findITerm Y] $running_far
} else {
  set running_far $running_true
}
rewire [$accepting_gate findITerm A] $reset_net
rewire [$accepting_gate findITerm B] $running_far
rewire [$accepting_gate findITerm Y] $accepting_n
rewire [$low_gate findITerm A] $accepting_n
rewire [$low_gate findITerm B] $word_reset_valid
rewire [$low_gate findITerm Y] $low_next
rewire [$flop findITerm D] $low_next
rewire [$flop findITerm CLK] $leaf
rewire [$flop findITerm QN] $low_n

# !in_phase: not locked, no elem_valid_q, and no bsum_in_valid_q after a low
# word. The old gate's output covers the first two with bsum_in_valid_q low.
set element_or_low_n [new_net eco_element_or_low_n]
set in_phase_n_new [new_net eco_in_phase_n]
rewire [$open_gate findITerm A1] $element_n
rewire [$open_gate findITerm B] $low_n
rewire [$open_gate findITerm Y] $element_or_low_n
set in_phase_loads [loads $in_phase_n]
rewire [$phase_gate findITerm A1] $locked_n
rewire [$phase_gate findITerm A2] $element_or_low_n
rewire [$phase_gate findITerm B] $in_phase_n
rewire [$phase_gate findITerm Y] $in_phase_n_new
foreach iterm $in_phase_loads {
  rewire $iterm $in_phase_n_new
}

# Word valid register: rst_n, bsum_in_valid_q and in_phase. The register
# lies far from the island, so a spare buffer drives the long wire.
set accepted_n [new_net eco_bsum_accepted_n]
set word_valid [new_net eco_word_valid]
rewire [$accepted_gate findITerm A] $word_reset_valid
rewire [$accepted_gate findITerm Y] $accepted_n
rewire [$word_gate_new findITerm A] $accepted_n
rewire [$word_gate_new findITerm B] $in_phase_n_new
if {[distance [centre [$word_register_input getInst]] [centre $word_gate_new]] > $single_drive_reach} {
  set word_valid_near [new_net eco_word_valid_near]
  set word_buffer [spare $island buf 0]
  rewire [$word_gate_new findITerm Y] $word_valid_near
  rewire [$word_buffer findITerm A] $word_valid_near
  rewire [$word_buffer findITerm Y] $word_valid
} else {
  rewire [$word_gate_new findITerm Y] $word_valid
}
rewire $word_register_input $word_valid

# Phase error: its next-state gate (A1 & A2 & A3 | B1 & B2) takes the enable
# (elem_valid on an odd word, or reset) at A1, rst_n at A2, the flag's
# complement at A3 and the flag and the enable's complement at B1 and B2.
# With A3 tied high, like a spare's input, it sets and holds in place of
# toggling. The tie is the nearest island's.
set error_gate [driver [pin_net $phase_error D]]
if {[function $error_gate] ne "AO32" || [pin_net $error_gate A3] ne [pin_net $phase_error QN]} {
  fail "the phase error register's next state is not the toggle form"
}
set tie_high [$block findNet [nearest_island [centre $error_gate]]_high]
if {$tie_high eq "NULL"} {
  fail "no tie-high net near [$error_gate getName]"
}
rewire [$error_gate findITerm A3] $tie_high

# Changed nets lose their wires; none of them may reach the held layers
set changed [lsort -unique $changed]
set names {}
foreach net $changed {
  if {![below_held_layers $net]} {
    fail "[$net getName] has wires on the held layers"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch 0
  lappend names [$net getName]
}
puts "eco: [llength $used] spare cells used, [llength $names] nets changed"

set out [flow_setting FLOW_OUT_DIR]
set channel [open $out/changed_nets.txt w]
puts $channel [join [lsort $names] \n]
close $channel
set channel [open $out/used_cells.txt w]
foreach inst $used {
  set box [$inst getBBox]
  puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $channel
write_def $out/[flow_setting FLOW_DESIGN].def
