# Steps that every layout stage shares

proc flow_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
  return $::env($name)
}

# Libraries of the slow corner
proc read_libraries {} {
  foreach lib [flow_setting FLOW_LIBS] {
    read_liberty $lib
  }
}

# The previous stage's netlist or database
proc open_stage {} {
  set input [flow_setting FLOW_INPUT]
  if {[file extension $input] eq ".v"} {
    foreach lef [flow_setting FLOW_LEFS] {
      read_lef $lef
    }
    read_libraries
    read_verilog $input
    link_design [flow_setting FLOW_DESIGN]
  } else {
    read_db $input
    read_libraries
  }
}

# Constraints and wire values. A warning while the SDC is read, such as a name
# that matches nothing, stops the stage.
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc [flow_setting FLOW_SDC]} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text line]} {
    error "constraints: $line"
  }
  source [flow_setting FLOW_PLATFORM]/setRC.tcl
}

# Gaps in the constraints stop the stage too
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "constraints leave gaps, see check_setup above"
  }
}

# Supplies of every cell, also of those added since the last stage
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "supply pins without a net: [lrange $open 0 9]"
  }
}

# DEF first and the database last, since make follows the database
proc save_stage {} {
  set base [flow_setting FLOW_OUT_DIR]/[flow_setting FLOW_DESIGN]
  write_def $base.def
  write_db $base.odb
}

# Scan twin of a flop master, or "" for a cell that has none
proc scan_twin {master} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    return SDFH${drive}_$suffix
  }
  return ""
}
