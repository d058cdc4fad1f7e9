# Picture of the placed top from its DEF

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The supply mesh covers the whole die, so we leave it and the pin markers out
# to show the cells.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(FLOW_OUTPUT)
