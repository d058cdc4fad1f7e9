# The top's own scan chains, stitched by location after the first global
# placement; the tiles' chains already run through the cascade

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Scan flops of one clock, as {x y instance}, in um
proc clock_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $inst]
  }
  return $flops
}

# Order of a chain from west to east, in columns that run up and down in turn
proc snake {flops} {
  set west [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 0 }]]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {int(($x - $west) / $::scan_column)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Flops of every clock, split by height into chains of equal length. Each
# chain runs east through the lower half of its band and back west through
# the upper half, so that it ends near its scan_out pin on the west edge: a
# chain that ended on the east edge needed 450 um of repeaters back to the
# pin, which missed the port budget of mission mode.
set chains {}
set seen 0
foreach {clock count} $scan_chains {
  set flops [lsort -real -index 1 [clock_flops $clock]]
  incr seen [llength $flops]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set k 0} {$k < $count} {incr k} {
    set band [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    lappend chains [concat [snake [lrange $band 0 [expr {$half - 1}]]] \
      [lreverse [snake [lrange $band $half end]]]]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
    incr scan_flops
  }
}
if {$seen != $scan_flops} {
  error "stitch: $seen of $scan_flops scan flops are on a chain clock"
}

# A chain never ends on a synchronizer, whose stages may feed only the next
# stage, so its last flop trades places with the nearest plain one
set index 0
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set plain $last
  while {$plain >= 0 && [string match $sync_pattern [[lindex $chain $plain] getName]]} {
    incr plain -1
  }
  if {$plain < 0} {
    error "stitch: chain $index holds only synchronizer stages"
  }
  if {$plain != $last} {
    set flop [lindex $chain $plain]
    set chain [lreplace $chain $plain $plain]
    lappend chain $flop
    lset chains $index $chain
  }
  incr index
}

# Scan inputs from the west pins to the QN of the flop before. QN inverts, so
# each stage shifts the complement of the one before.
set port $scan_first_chain
foreach chain $chains {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL"} {
    error "stitch: no port scan_in\[$port\]"
  }
  set previous [$bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $bterm connect $previous
  }
  foreach inst $chain {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [net_of $inst QN]
  }

  # The output's own driver, a buffer of the tie-low net in synthesis, now
  # takes the chain's end
  set out [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver ""
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "stitch: scan_out\[$port\] has no driver"
  }
  set inputs [lmap iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  if {[llength $inputs] != 1} {
    error "stitch: scan_out\[$port\] is driven by [[$driver getMaster] getName], not a buffer"
  }
  set tie [lindex $inputs 0]
  set tie_net [$tie getNet]
  $tie disconnect
  $tie connect $previous
  puts [format "stitch: chain %d, %d flops from %s to %s" $port [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]

  # Tie cells left without loads go
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie_net
  }
  incr port
}
