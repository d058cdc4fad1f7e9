# Constraints of the top after the clock tree

# With the tree built, the constraints time the design as they are read, to
# find the mean clock arrival. The timer's notes on the tile views and on the
# fast library come out then and pass (timer_notes among the tool hooks);
# any other warning stops the stage, as at placement.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  utl::redirectStringBegin
  set failed [catch {read_sdc [flow_setting FLOW_SDC]} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\[WARNING ([A-Z]+-[0-9]+)\]} $line -> code] && $code ni [timer_notes]} {
      error "constraints: $line"
    }
  }
  source [flow_setting FLOW_PLATFORM]/setRC.tcl
  set_propagated_clock [all_clocks]
}
