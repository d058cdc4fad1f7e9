# Power of every register with only its clock pin toggling

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_INPUT)
# Names in the parasitics use their own divider, which must be set while they are read
sta::set_path_divider $::env(FLOW_SPEF_DIVIDER)
read_spef $::env(FLOW_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(FLOW_PORTS)

# The activity file fills an array in ::so and applies it to every pin and port
namespace eval ::so {}
source $::env(FLOW_ACTIVITY)

# Registers and their clock pins
set clock_pin [dict create]
set list [open $::env(FLOW_REGISTERS)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] name pin
  dict set clock_pin $name $pin
}
close $list

# Hold every other pin still. The duty stays as annotated, because the clock
# pin's internal power depends on the state of D, SE, SI and QN. All duties
# are read before the first change, since a change makes the next read
# propagate every activity again.
set registers {}
set still {}
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  if {![dict exists $clock_pin $name]} {
    continue
  }
  lappend registers $name $instance
  set clock [dict get $clock_pin $name]
  set found 0
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq $clock} {
      incr found
      continue
    }
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
  if {$found != 1} {
    error "power split: $name has no clock pin $clock"
  }
}
if {[llength $registers] / 2 != [dict size $clock_pin]} {
  error "power split: [expr {[llength $registers] / 2}] of [dict size $clock_pin] registers found in the database"
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}

set table [open $::env(FLOW_OUTPUT) w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach {name instance} $registers {
  puts $table [join [list $name {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table
puts "power split: [dict size $clock_pin] registers"
