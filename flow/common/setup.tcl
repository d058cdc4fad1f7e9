# Steps that every layout stage shares

proc flow_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
  return $::env($name)
}

# Libraries of the slow corner, and of the fast one as a second corner where
# FLOW_FAST_LIBS names them
proc read_libraries {} {
  if {![info exists ::env(FLOW_FAST_LIBS)] || $::env(FLOW_FAST_LIBS) eq ""} {
    foreach lib [flow_setting FLOW_LIBS] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib [flow_setting FLOW_LIBS] {
    read_liberty -corner slow $lib
  }
  foreach lib [flow_setting FLOW_FAST_LIBS] {
    read_liberty -corner fast $lib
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

# Lines of a report without the messages that FLOW_LIBRARY_NOTES names, which
# tell of the libraries rather than the constraints. The first timing update
# prints them wherever it comes.
proc without_library_notes {text} {
  if {![info exists ::env(FLOW_LIBRARY_NOTES)]} {
    return $text
  }
  set lines [split $text \n]
  foreach code $::env(FLOW_LIBRARY_NOTES) {
    set lines [lsearch -all -inline -not $lines "*$code*"]
  }
  join $lines \n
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
  set text [without_library_notes $text]
  if {[regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text line]} {
    error "constraints: $line"
  }
  source [flow_setting FLOW_PLATFORM]/setRC.tcl
}

# Unclocked register pins that a tie cell holds, such as the spare flops'
# clock pins, are no gap: the list goes when every pin on it is tied.
proc without_tied_clocks {text} {
  set kept {}
  set listed {}
  set listing 0
  foreach line [concat [split $text \n] [list ""]] {
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $line
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
        -filter direction==output]
      set tied [expr {[llength $drivers] == 1
        && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
      if {!$tied} {
        set untied 1
      }
      continue
    }
    if {$listing && $untied} {
      lappend kept {*}$listed
    }
    set listing 0
    if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
      set listing 1
      set untied 0
      set listed [list $line]
      continue
    }
    lappend kept $line
  }
  join [lrange $kept 0 end-1] \n
}

# Gaps in the constraints stop the stage too
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set text [without_tied_clocks [without_library_notes $text]]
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

# Parasitics of the routed wires for every corner, through a SPEF file, since
# the timer takes extracted wires only from there
proc read_extracted_wires {spef} {
  extract_parasitics -ext_model_file [flow_setting FLOW_PLATFORM]/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Whether any net of the block has routed wires
proc has_routes {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
