# Scan flops in place of the top's plain ones, chains not yet stitched

source flow/common/setup.tcl
source flow/top/settings.tcl

open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each twin takes the flop's name, place in its fence and nets. Until the
# chains are stitched SI reads the same net as D.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops swapped"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    puts "scan: $master [$inst getName] has no scan twin"
  }
}

connect_supplies

save_stage
