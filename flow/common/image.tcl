# Picture of a layout from its DEF

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
save_image -width 2000 $::env(FLOW_OUTPUT)
