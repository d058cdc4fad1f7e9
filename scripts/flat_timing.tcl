# Timing of the top with every tile as its own netlist and parasitics, at one corner and mode

source flow/common/setup.tcl

set design [flow_setting FLOW_DESIGN]
set tile_master ttd_tile
set clock clk_core
set insertion_limit 595.0
set skew_limit 100.0
set corner [flow_setting FLOW_CORNER]
set mode [flow_setting SIGNOFF_MODE]
set output [flow_setting FLOW_OUTPUT]

# Run the command and return what it printed
proc captured {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

set results {}
proc result {text} {
  lappend ::results "flat: $::mode $::corner $text"
  puts "flat: $::mode $::corner $text"
}

# Inputs
set top_netlist [flow_setting FLOW_NETLIST]
set top_spef [flow_setting FLOW_SPEF]
set tile_netlist [flow_setting FLOW_TILE_NETLIST]
set tile_spef [flow_setting FLOW_TILE_SPEF]
set instance_spefs {}
if {[info exists ::env(FLOW_INSTANCE_SPEFS)]} {
  foreach pair $::env(FLOW_INSTANCE_SPEFS) {
    lassign [split $pair =] instance file
    dict set instance_spefs $instance $file
  }
}
foreach file [concat $top_netlist $top_spef $tile_netlist $tile_spef [dict values $instance_spefs] \
    [flow_setting FLOW_LIBS] [flow_setting FLOW_SDC]] {
  if {![file isfile $file] || ![file size $file]} {
    error "flat: missing or empty input $file"
  }
}

# Cells by their Liberty, the tile by its netlist. With no LEF read the
# design links from Liberty alone, and a cell that no library holds stops
# the link instead of becoming an empty box.
foreach lib [flow_setting FLOW_LIBS] {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */$tile_master]]} {
  error "flat: a Liberty view of $tile_master is loaded, so the tiles would not be timed by their netlist"
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -hier -no_black_boxes $design]} {
  error "flat: $design does not link, some cells are in no Liberty file"
}
set tiles [lsort -dictionary [lmap cell [get_cells -filter ref_name==$tile_master *] {get_full_name $cell}]]
if {![llength $tiles]} {
  error "flat: no instance of $tile_master in $design"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    error "flat: $tile is a leaf cell, not the tile's netlist"
  }
}
puts "flat: [llength $tiles] tiles: $tiles"

# Parasitics of each level. A net that leaves a tile and comes back into it
# through the top (the ring loop back on the lower tiles) is one net under
# two of the tile's ports, and the reader sums its two entries with a note
# (STA-3280). Any other message stops the run.
proc read_parasitics {file args} {
  set text [captured [list read_spef {*}$args $file]]
  set text [lsearch -all -inline -not [split $text \n] {*STA-3280*}]
  set messages [lsearch -all -inline -regexp $text {^\[(WARNING|ERROR)}]
  if {[llength $messages]} {
    error "flat: $file: [lindex $messages 0]"
  }
}

# Names of the nets that a SPEF file describes
proc spef_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {line index name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} $text] {
    dict set names $index [string map {\\ {}} $name]
  }
  set nets [dict create]
  foreach {line net} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    dict set nets [expr {[dict exists $names $net] ? [dict get $names $net] : [string map {\\ {}} $net]}] 1
  }
  return $nets
}

read_parasitics $top_spef
set spef_of [dict create $design $top_spef]
foreach tile $tiles {
  set file [expr {[dict exists $instance_spefs $tile] ? [dict get $instance_spefs $tile] : $tile_spef}]
  read_parasitics $file -path $tile
  dict set spef_of $tile $file
}

# Loads of a net across the hierarchy, which only the net report counts
proc load_count {net} {
  utl::redirectStringBegin
  report_net [get_full_name $net]
  set text [utl::redirectStringEnd]
  if {![regexp {Number of loads: ([0-9]+)} $text -> count]} {
    error "flat: no load count for [get_full_name $net]"
  }
  return $count
}

# Every driver whose net has a load must carry parasitics. Outputs and
# inputs that drive nothing (the second outputs of some adder cells, unused
# scan inputs) may have no wire and are left out.
set text [captured {report_parasitic_annotation -report_unannotated}]
set missing [dict create]
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "flat: no pin or port $name in the annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || [load_count $net] == 0} {
    incr unloaded
    continue
  }
  set owner [lindex [split $name /] 0]
  dict set missing [expr {$owner in $tiles ? $owner : $design}] $name 1
}

# That report counts a net as annotated once its top part is, so the port
# nets inside each tile are looked up in the tile's file by name
set cache [dict create]
foreach tile $tiles {
  set file [dict get $spef_of $tile]
  if {![dict exists $cache $file]} {
    dict set cache $file [spef_nets $file]
  }
  foreach port [get_pins $tile/*] {
    set name [string range [get_full_name $port] [string length $tile/] end]
    set inner [get_nets -quiet $tile/$name]
    if {![llength $inner]} {
      error "flat: no net $tile/$name behind the port"
    }
    if {[llength [get_pins -quiet -of_objects $inner]] && ![dict exists $cache $file $name]} {
      dict set missing $tile $tile/$name 1
    }
  }
}
if {![dict exists $cache $top_spef]} {
  dict set cache $top_spef [spef_nets $top_spef]
}

set bad 0
dict for {owner file} $spef_of {
  set count [expr {[dict exists $missing $owner] ? [dict size [dict get $missing $owner]] : 0}]
  set verdict [expr {$count ? "FAIL" : "ok"}]
  puts [format "flat: parasitics %-10s %6d nets from %s, %d loaded nets without  %s" $owner \
    [dict size [dict get $cache $file]] [file tail $file] $count $verdict]
  if {$count} {
    puts "flat: for example [lrange [dict keys [dict get $missing $owner]] 0 4]"
    incr bad
  }
}
puts "flat: $unloaded unloaded drivers without parasitics"
if {$bad} {
  error "flat: $bad instances have loaded nets without parasitics"
}

# Constraints of the top, with the trees built, so the port budgets count
# from the mean arrival at the registers, the tiles' included
set ::clock_tree_built 1
set text [captured {read_sdc [flow_setting FLOW_SDC]}]
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text line]} {
  error "flat: constraints: $line"
}
set_propagated_clock [all_clocks]

# The port budgets count from the register nearest the mean arrival, which
# may now lie in a tile. A port path then takes the clock pessimism credit
# that it shares with that register, so its slack is not the one that the
# tiles' views give.
foreach domain {clk_core ring_clk} {
  set budget [at_mean_arrival $domain]
  if {[dict exists $budget -reference_pin]} {
    puts [format "flat: %s budgets count from %s, mean arrival %.1f ps" $domain \
      [get_full_name [dict get $budget -reference_pin]] [mean_clock_arrival $domain]]
  }
}

# Gaps in the constraints. The top leaves some scan inputs unconnected,
# which shows as unconstrained ports that drive nothing; they pass. So do
# the spare flops' clock pins, which tie cells hold.
set text [without_tied_clocks [captured {check_setup -verbose}]]
set gaps {}
set heading ""
foreach line [split $text \n] {
  if {[string match Warning:* $line]} {
    set heading $line
    if {![string match "*unconstrained endpoints*" $line]} {
      lappend gaps $line
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match "*unconstrained endpoints*" $heading]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    continue
  }
  lappend gaps "unconstrained endpoint $name"
}
if {[llength $gaps]} {
  error "flat: constraints leave gaps: [lrange $gaps 0 4]"
}
foreach domain [all_clocks] {
  set name [get_name $domain]
  set sinks [lmap pin [all_registers -clock $name -clock_pins] {get_full_name $pin}]
  foreach tile $tiles {
    if {![llength [lsearch -all -glob $sinks $tile/*]]} {
      error "flat: $name reaches no register in $tile"
    }
  }
}

# Levels that the data part of a path passes through. Its pins run from the
# endpoint back to the clock source, and the data part ends at the startpoint.
proc data_owners {path_end tiles top} {
  set start [get_full_name [get_property $path_end startpoint]]
  set owners {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {$owner ni $tiles} {
      set owner $top
    }
    if {$owner ni $owners} {
      lappend owners $owner
    }
    if {$name eq $start} {
      break
    }
  }
  return $owners
}

proc describe {path_end} {
  format "%s to %s" [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# Worst slack overall, across a tile boundary, inside one tile and within
# the top alone
set tile_pins [get_pins [lmap tile $tiles {string cat $tile /*}]]
set all_registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set top_registers [get_cells [lsearch -all -inline -regexp -not $all_registers "^([join $tiles |])/"]]
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]
set misses 0
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set crossing [lindex [find_timing_paths -path_delay $side -through $tile_pins -group_path_count 1 -sort_by_slack] 0]

  # Paths from a tile's registers to its own may leave it and come back, so
  # each of the worst is looked at pin by pin
  set inside ""
  foreach tile $tiles {
    set registers [get_cells [lsearch -all -inline -glob $all_registers $tile/*]]
    foreach path_end [find_timing_paths -path_delay $side -from $registers -to $registers \
        -group_path_count 200 -endpoint_path_count 2 -sort_by_slack] {
      if {[data_owners $path_end $tiles $design] eq [list $tile]} {
        if {$inside eq "" || [$path_end slack] < [$inside slack]} {
          set inside $path_end
        }
        break
      }
    }
  }
  if {$inside eq ""} {
    error "flat: no $check path inside a tile among the worst"
  }
  set top_only ""
  foreach path_end [find_timing_paths -path_delay $side -from $top_starts -to $top_ends \
      -group_path_count 200 -endpoint_path_count 2 -sort_by_slack] {
    if {[data_owners $path_end $tiles $design] eq [list $design]} {
      set top_only $path_end
      break
    }
  }
  if {$top_only eq ""} {
    error "flat: no $check path within the top among the worst"
  }

  foreach {where path_end} [list overall $worst "across tile boundaries" $crossing "inside tiles" $inside \
      "within the top" $top_only] {
    set slack [picoseconds [$path_end slack]]
    set verdict [expr {$slack < 0 ? "MISS" : "ok"}]
    if {$slack < 0} {
      incr misses
    }
    result [format "%-5s %-22s %+7.1f ps  %-4s %s" $check $where $slack $verdict [describe $path_end]]
    report_checks -path_delay $side -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# Setup slack through every tile's clk_core chain ends, which the tile's own
# scan_out budget must not exceed
foreach tile $tiles {
  foreach bit {0 1 2 3} {
    set pin [get_pins "$tile/scan_out\[$bit\]"]
    set path_end [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0]
    if {$path_end eq ""} {
      error "flat: no setup path through $tile/scan_out\[$bit\]"
    }
    result [format "chain end %-18s %+7.1f ps  %s" "$tile/scan_out\[$bit\]" [picoseconds [$path_end slack]] \
      [describe $path_end]]
  }
}

# Insertion delay and skew of clk_core: the late arrivals at every
# register's clock pin, the tiles' flops and the SRAMs included
set kinds [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
    continue
  }
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$owner in $tiles} {
    set kind tiles
  } elseif {[string match fakeram* $master]} {
    set kind srams
  } else {
    set kind flops
  }
  dict lappend kinds $kind [list [get_property $pin arrival_max_rise] $name]
}
set lates {}
foreach kind {flops srams tiles} {
  if {![dict exists $kinds $kind]} {
    error "flat: no $kind on $clock"
  }
  set sorted [lsort -real -index 0 [dict get $kinds $kind]]
  lappend lates {*}[lmap entry $sorted {lindex $entry 0}]
  puts [format "flat: %s %-5s %6d sinks, late arrival %6.1f to %6.1f ps (%s)" $clock $kind [llength $sorted] \
    [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted end 1]]
}
set insertion [tcl::mathfunc::max {*}$lates]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$lates]}]
foreach {what value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value > $limit ? "MISS" : "ok"}]
  if {$value > $limit} {
    incr misses
  }
  result [format "%s %-9s %6.1f ps  limit %3.0f  %s" $clock $what $value $limit $verdict]
}

set channel [open $output w]
puts $channel [join $results \n]
close $channel
puts "flat: $misses misses"
