# Worst setup and hold slack through each changed net, at one corner and in
# one mode, on the flow's extracted wires

source flow/common/setup.tcl
source flow/top/constraints.tcl
source [flow_setting FLOW_TOOL_HOOKS]

read_db [flow_setting FLOW_INPUT]
read_libraries
read_built_constraints
read_spef [flow_setting FLOW_SPEF]
set block [ord::get_db_block]

set channel [open [flow_setting FLOW_CHANGED_NETS]]
set names [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
close $channel

set output [open [flow_setting FLOW_OUTPUT] w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $output "$name - -"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
    puts $output "$name - -"
    continue
  }
  set pin [get_pins $driver]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $output [format "%s %s %s" $name [expr {$setup eq "" || $setup > 1e6 ? "-" : [format %.1f $setup]}] \
    [expr {$hold eq "" || $hold > 1e6 ? "-" : [format %.1f $hold]}]]
}
close $output
