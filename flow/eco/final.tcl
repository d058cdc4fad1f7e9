# Database of release 1.3's top from the spliced DEF, with its netlist,
# parasitics, reports and the boxes of everything the change touched

source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/constraints.tcl
source flow/eco/settings.tcl
source [flow_setting FLOW_TOOL_HOOKS]

foreach lef [flow_setting FLOW_LEFS] {
  read_lef $lef
}
read_def [flow_setting FLOW_INPUT]
read_libraries
read_built_constraints
connect_supplies
set block [ord::get_db_block]

set base [flow_setting FLOW_OUT_DIR]/[flow_setting FLOW_DESIGN]
write_verilog -remove_cells [concat $tap_master $filler_masters] $base.v
save_stage
read_extracted_wires $base.spef
source flow/top/reports.tcl

# Changed nets with their layers, and the boxes of nets and cells in um
proc read_list {path column} {
  set channel [open $path]
  set names [lmap line [split [string trim [read $channel]] \n] {lindex $line $column}]
  close $channel
  return $names
}
set held_cuts {}
foreach layer $held_layers {
  lappend held_cuts [[[[ord::get_db] getTech] findLayer $layer] getLowerLayer]
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set nets_report [open $reports/changed_nets.txt w]
set boxes [open $reports/drc_boxes.txt w]
puts $boxes "# box of each changed net and used spare cell, um"
set high 0
foreach name [read_list [flow_setting FLOW_CHANGED_NETS] 0] {
  set net [$block findNet $name]
  set layers {}
  set length 0
  set box {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getType] eq "CUT"} {
          lappend layers [[$via_box getTechLayer] getName]
        }
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
      incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {![llength $box]} {
      set box $corners
    }
    lassign $box x_low y_low x_high y_high
    set box [list [expr {min($x_low, [lindex $corners 0])}] [expr {min($y_low, [lindex $corners 1])}] \
      [expr {max($x_high, [lindex $corners 2])}] [expr {max($y_high, [lindex $corners 3])}]]
  }
  set layers [lsort -unique $layers]
  foreach layer $layers {
    if {$layer in $held_layers || $layer in [lmap cut $held_cuts {$cut getName}]} {
      incr high
    }
  }
  puts $nets_report [format "%-44s %7.1f um  %s" $name [expr {double($length) / $dbu}] [join $layers " "]]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $name {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
foreach name [read_list [flow_setting FLOW_USED_CELLS] 0] {
  set box [[$block findInst $name] getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $boxes
close $nets_report
if {$high} {
  error "eco: $high wires or cuts of changed nets on the held layers"
}
puts "eco: changed nets on [lindex $held_layers 0] and above: none"
