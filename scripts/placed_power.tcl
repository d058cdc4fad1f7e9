# Power and static supply drop of the placed top
#
# Finding P5 of the design review asks for the top's power and drop on each
# placed top, before the tree and the routes, so that VSS straps over the
# south pin band can be added while that is still cheap. Sign-off's power and drop checks
# need routed nets, so this check stands in for them on the placed top.
#
# What it counts:
# - the top's own cells and the SRAMs at the typical corner, with the
#   switching activity of a simulation of the chip bench's workload on the
#   placed netlist, read between the bench's two power FIGURE lines, and
#   wires estimated from the placement;
# - each tile at its power goal, and each SRAM with the power that the top's
#   limits add to it, both put on their instances for the drop analysis
#   (FLOW_SETTINGS, written by scripts/placed_power_inputs.py);
# - the supply grid as built, fed at the feed points of the top's power
#   sources (FLOW_SOURCES_VDD and FLOW_SOURCES_VSS), and each net's worst drop
#   over all instance pins on it.
# What it leaves out: the clock trees and the repair buffers, which are not
# built yet, the routed wires' capacitance, the tiles' own activity (their
# goal stands in) and glitches.
#
# It fails when an input is missing, when under FLOW_MIN_ANNOTATED of the
# pins take their activity from the simulation, when the drop of either net
# cannot be read, or when a net's drop passes FLOW_MAX_DROP_PCT of the supply.

source flow/common/setup.tcl
source [flow_setting FLOW_POWER_HOOKS]

proc fail {message} {
  puts "placed power: FAIL $message"
  exit 1
}

foreach name {FLOW_INPUT FLOW_VCD FLOW_VCD_SCOPE FLOW_FROM_NS FLOW_TO_NS FLOW_TILE_MASTER FLOW_SETTINGS
  FLOW_SOURCES_VDD FLOW_SOURCES_VSS FLOW_SUPPLY_V FLOW_MAX_DROP_PCT FLOW_MIN_ANNOTATED FLOW_OUTPUT} {
  flow_setting $name
}
foreach file [list $::env(FLOW_INPUT) $::env(FLOW_VCD) $::env(FLOW_SETTINGS) $::env(FLOW_SOURCES_VDD) \
  $::env(FLOW_SOURCES_VSS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
source $::env(FLOW_SETTINGS)

read_db $::env(FLOW_INPUT)
read_libraries
read_constraints
# The platform's wire values stop at M7, and the drop analysis refuses a layer
# without resistance. M8 and M9 take the kit's extraction rules at their
# minimum width (kOhm per um, as the platform's values).
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
estimate_parasitics -placement

# Activity of the power window, in the dump's own time steps
proc vcd_steps_per_ns {file} {
  set in [open $file]
  set header ""
  while {[gets $in line] >= 0} {
    append header " " $line
    if {[string match {*$enddefinitions*} $line]} {
      break
    }
  }
  close $in
  if {![regexp {\$timescale\s+([0-9]+)\s*([munpf]?s)\s+\$end} $header -> count unit]} {
    fail "no timescale in the header of $file"
  }
  set seconds [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
  return [expr {1e-9 / ($count * $seconds)}]
}
set steps [vcd_steps_per_ns $::env(FLOW_VCD)]
set begin [expr {wide(round($::env(FLOW_FROM_NS) * $steps))}]
set end [expr {wide(round($::env(FLOW_TO_NS) * $steps))}]
puts "placed power: window $::env(FLOW_FROM_NS) to $::env(FLOW_TO_NS) ns of the workload"
read_activity_window $::env(FLOW_VCD) $::env(FLOW_VCD_SCOPE) $begin $end

# Share of the pins whose activity the simulation gave. Pins of cells without
# Liberty (fill and taps) and supply pins are not counted.
set pins 0
set annotated 0
set tiles {}
set srams {}
set own_w 0.0
set sram_w 0.0
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  set master [get_property $instance ref_name]
  if {$master eq $::env(FLOW_TILE_MASTER)} {
    lappend tiles [get_full_name $instance]
    continue
  }
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  set watts [lindex [instance_power_watts $instance] 3]
  if {[dict exists $added_mw $master]} {
    set watts [expr {$watts + [dict get $added_mw $master] / 1000.0}]
    set_pdnsim_inst_power -inst [get_full_name $instance] -power $watts
    lappend srams [get_full_name $instance]
    set sram_w [expr {$sram_w + $watts}]
  } else {
    set own_w [expr {$own_w + $watts}]
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}
if {$pins == 0} {
  fail "no pin with Liberty in [file tail $::env(FLOW_INPUT)]"
}
set share [expr {double($annotated) / $pins}]
puts [format "placed power: activity from the simulation on %d of %d pins (%.1f%%)" $annotated $pins \
  [expr {100.0 * $share}]]
if {$share < $::env(FLOW_MIN_ANNOTATED)} {
  fail [format "only %.1f%% of the pins have simulated activity, %.1f%% needed" [expr {100.0 * $share}] \
    [expr {100.0 * $::env(FLOW_MIN_ANNOTATED)}]]
}
if {[llength $tiles] == 0} {
  fail "no instance of $::env(FLOW_TILE_MASTER)"
}

set tile_w [expr {$tile_mw / 1000.0}]
foreach tile $tiles {
  set_pdnsim_inst_power -inst $tile -power $tile_w
}
set total_w [expr {$own_w + $sram_w + [llength $tiles] * $tile_w}]
puts [format "placed power: own cells %.2f mW, %d macros with added power %.2f mW, %d tiles at %.2f mW, total %.2f mW" \
  [expr {1000 * $own_w}] [llength $srams] [expr {1000 * $sram_w}] [llength $tiles] $tile_mw \
  [expr {1000 * $total_w}]]

# Drop of each supply net: the worst instance pin against the supply
set supply $::env(FLOW_SUPPLY_V)
set failed {}
set lines {}
foreach net {VDD VSS} volts [list $supply 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set csv [file join [file dirname $::env(FLOW_OUTPUT)] $net.voltage.csv]
  file delete -force $csv
  analyze_power_grid -net $net -vsrc $::env(FLOW_SOURCES_$net) -voltage_file $csv
  if {![file readable $csv]} {
    fail "no voltages of $net"
  }
  set worst -1.0
  set count 0
  set in [open $csv]
  gets $in header
  while {[gets $in line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      fail "unreadable line in the voltages of $net: $line"
    }
    set drop [expr {abs($volts - $value)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
    incr count
  }
  close $in
  if {$count == 0} {
    fail "no pin on $net in its voltages"
  }
  set pct [expr {100.0 * $worst / $supply}]
  set line [format "placed power: %s worst drop %.2f mV (%.2f%% of %.2f V) at %s, over %d pins" \
    $net [expr {1000 * $worst}] $pct $supply [join $where {, }] $count]
  puts $line
  lappend lines $line
  if {$pct > $::env(FLOW_MAX_DROP_PCT)} {
    lappend failed [format "%s drop %.2f%% passes %.2f%%" $net $pct $::env(FLOW_MAX_DROP_PCT)]
  }
}

set out [open $::env(FLOW_OUTPUT) w]
puts $out [format "total_mw %.3f" [expr {1000 * $total_w}]]
puts $out [format "own_mw %.3f" [expr {1000 * $own_w}]]
puts $out [format "sram_mw %.3f" [expr {1000 * $sram_w}]]
puts $out [format "tiles %d" [llength $tiles]]
puts $out [join $lines \n]
close $out

if {[llength $failed]} {
  fail [join $failed {; }]
}
puts "placed power: PASS"
