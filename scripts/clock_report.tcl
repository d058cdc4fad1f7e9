# Insertion delay and skew of clk_core across the hierarchy, at one corner

source flow/common/setup.tcl
source flow/top/constraints.tcl
source flow/top/clock_trunk.tcl
source [flow_setting FLOW_TOOL_HOOKS]

set tile_master ttd_tile
set clock clk_core
set insertion_limit 595.0
set skew_limit 100.0
set corner [flow_setting FLOW_CORNER]

# The database, not the DEF, keeps the routing layers of the trunk and the
# long links, which a global route then follows
read_db [flow_setting FLOW_INPUT]
foreach lib [flow_setting FLOW_LIBS] {
  read_liberty $lib
}
read_built_constraints
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : 0}]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set wires "the parasitics of [file tail $::env(FLOW_SPEF)]"
} elseif {$routed eq "1"} {
  file mkdir [file dirname [flow_setting FLOW_INPUT]]/clock_parasitics
  read_extracted_wires [file dirname [flow_setting FLOW_INPUT]]/clock_parasitics/[flow_setting FLOW_CORNER].spef
  set wires "extracted wires"
} elseif {$routed eq "global"} {
  set_wire_rc -clock -layer M5
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated wires"
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "clock: FAIL $message"
}

# A clock without a tree still drives its sinks from the port's net
set port_net [get_nets -of_objects [get_ports $clock]]
set port_loads [llength [get_pins -quiet -of_objects $port_net -filter direction==input]]
if {$port_loads > 4} {
  fail "no tree: the $clock pin drives $port_loads pins"
}

# Latest and earliest arrival by kind of sink; a tile's flops add the tree
# inside it, as its view gives it for the slew at its pin
set tile_libs [lsearch -all -inline -glob [flow_setting FLOW_LIBS] *$tile_master*]
set tables [view_clock_tables $tile_libs $tile_master $clock]
set inside_low ""
set inside_high ""
proc clocked_by {pin clock} {
  expr {$clock in [lmap item [get_property $pin clocks] {get_name $item}]}
}

set kinds [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  if {![clocked_by $pin $clock]} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$master eq $tile_master} {
    set kind tiles
    lassign [clock_tree_inside $tables [get_property $pin slew_max]] inside_min inside_max
    set late [expr {$late + $inside_max}]
    set early [expr {$early + $inside_min}]
    set inside_low [expr {$inside_low eq "" ? $inside_min : min($inside_low, $inside_min)}]
    set inside_high [expr {$inside_high eq "" ? $inside_max : max($inside_high, $inside_max)}]
  } elseif {[string match fakeram* $master]} {
    set kind srams
  } else {
    set kind flops
  }
  dict lappend kinds $kind [list $late $early [get_full_name $pin]]
}

if {$inside_low eq ""} {
  fail "no tile on $clock"
} else {
  puts "clock: $clock at corner $corner on $wires, tile tree inside [format {%.1f to %.1f} $inside_low $inside_high] ps"
}
puts [format "clock: %-6s %6s %9s %9s %9s %9s" kind sinks "min late" "max late" "min early" "spread"]
set all_late {}
foreach kind {flops srams tiles} {
  if {![dict exists $kinds $kind]} {
    fail "no $kind on $clock"
    continue
  }
  set lates [lmap entry [dict get $kinds $kind] {lindex $entry 0}]
  set earlies [lmap entry [dict get $kinds $kind] {lindex $entry 1}]
  lappend all_late {*}$lates
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  puts [format "clock: %-6s %6d %9.1f %9.1f %9.1f %9.1f" $kind [llength $lates] $low $high \
    [tcl::mathfunc::min {*}$earlies] [expr {$high - $low}]]
}

# Registers on port paths against the mean arrival of the flops, which the
# port budgets count from
set flop_lates [lmap entry [dict get $kinds flops] {lindex $entry 0}]
set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$flop_lates]] / [llength $flop_lates]}]
set port_cells [dict create]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk_core ring_clk rst_n ring_rst_n scan_en} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set port_cells [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
}
set offsets {}
foreach entry [dict get $kinds flops] {
  lassign $entry late early name
  if {[dict exists $port_cells [string map {\\ {}} [file dirname $name]]]} {
    lappend offsets [expr {$late - $mean}]
  }
}
if {[llength $offsets]} {
  puts [format "clock: flops on port paths %d, %.1f to %.1f ps from the mean of %.1f ps" [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

# Insertion is the latest late arrival, skew the spread of late arrivals
# over every sink at this corner. The clock path of the latest flop goes to
# the log.
set insertion [tcl::mathfunc::max {*}$all_late]
set latest [lindex [lsort -real -index 0 [dict get $kinds flops]] end]
set latest_cell [get_cells -of_objects [get_pins [lindex $latest 2]]]
foreach pin [get_pins -of_objects $latest_cell -filter direction==input] {
  if {![get_property $pin is_clock]} {
    report_checks -to $pin -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
    break
  }
}
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
puts [format "clock: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $insertion $insertion_limit $skew $skew_limit]
if {$insertion > $insertion_limit} {
  fail [format "insertion %.1f ps over %.0f" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %.0f" $skew $skew_limit]
}

# ring_clk for the record
set lates {}
foreach pin [all_registers -clock_pins -clock ring_clk] {
  if {![clocked_by $pin ring_clk]} {
    continue
  }
  lappend lates [get_property $pin arrival_max_rise]
}
if {[llength $lates]} {
  puts [format "clock: ring_clk %d sinks, late arrival %.1f to %.1f ps" [llength $lates] \
    [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
}

if {$failures} {
  puts "clock: FAIL, $failures problems"
  exit 1
}
puts "clock: PASS"
