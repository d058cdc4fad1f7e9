# Picture of a layout from its DEF

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The supply straps cover the cells, so they are left out
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_OUTPUT)
