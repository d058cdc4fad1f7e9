# Picture of the ECO's changed nets over the cells around them

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set channel [open $::env(FLOW_CHANGED_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
  select -type Net -name $name -highlight 0
}

# Other wires and the supply mesh are left out, so the changed nets stand out
# over the cells
save_image -width 2400 -area $::env(FLOW_AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(FLOW_OUTPUT)
