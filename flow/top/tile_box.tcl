# Black-box module of the tile from its abstract, for the top's synthesis

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

set master [[ord::get_db] findMaster ttd_tile]
if {$master eq "NULL"} {
  error "tile box: no ttd_tile in $::env(FLOW_LEFS)"
}

set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    if {[dict exists $buses $bus]} {
      lassign [dict get $buses $bus] direction high low
      set high [expr {max($high, $bit)}]
      set low [expr {min($low, $bit)}]
      dict set buses $bus [list $direction $high $low]
    } else {
      dict set buses $bus [list $direction $bit $bit]
    }
  } else {
    dict set buses $name [list $direction "" ""]
  }
}

set lines {}
foreach bus [lsort [dict keys $buses]] {
  lassign [dict get $buses $bus] direction high low
  set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
  lappend lines "  $direction logic $range$bus"
}

set file [open $::env(FLOW_OUTPUT) w]
puts $file "(* blackbox *)"
puts $file "module ttd_tile ("
puts $file [join $lines ",\n"]
puts $file ");"
puts $file "endmodule"
close $file
