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

# Changed nets with their layers, and the 10 um windows of the die grid that
# any of their shapes or any used cell touches, for the ECO's own DRC. One
# window list serves every net, so that nets side by side share their clips.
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
set window [expr {round($drc_window * $dbu)}]
set windows [dict create]
proc touch {name x_low y_low x_high y_high} {
  for {set column [expr {$x_low / $::window}]} {$column <= $x_high / $::window} {incr column} {
    for {set row [expr {$y_low / $::window}]} {$row <= $y_high / $::window} {incr row} {
      if {![dict exists $::windows $column,$row] || $name ni [dict get $::windows $column,$row]} {
        dict lappend ::windows $column,$row $name
      }
    }
  }
}
set nets_report [open $reports/changed_nets.txt w]
set high 0
foreach name [read_list [flow_setting FLOW_CHANGED_NETS] 0] {
  set net [$block findNet $name]
  set layers {}
  set length 0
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
    touch $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
  set layers [lsort -unique $layers]
  foreach layer $layers {
    if {$layer in $held_layers || $layer in [lmap cut $held_cuts {$cut getName}]} {
      incr high
    }
  }
  puts $nets_report [format "%-44s %7.1f um  %s" $name [expr {double($length) / $dbu}] [join $layers " "]]
}
close $nets_report
foreach name [read_list [flow_setting FLOW_USED_CELLS] 0] {
  set box [[$block findInst $name] getBBox]
  touch $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set boxes [open $reports/drc_boxes.txt w]
puts $boxes "# $drc_window um windows of the die grid that the changed nets and used cells touch, um"
foreach key [lsort -dictionary [dict keys $windows]] {
  lassign [split $key ,] column row
  puts $boxes "# [join [dict get $windows $key] { }]"
  puts $boxes [format "window_%d_%d %.3f %.3f %.3f %.3f" $column $row [expr {$column * $drc_window}] [expr {$row * $drc_window}] \
    [expr {($column + 1) * $drc_window}] [expr {($row + 1) * $drc_window}]]
}
close $boxes
puts "eco: [dict size $windows] windows of $drc_window um for the DRC of the change"
if {$high} {
  error "eco: $high wires or cuts of changed nets on the held layers"
}
puts "eco: changed nets on [lindex $held_layers 0] and above: none"
