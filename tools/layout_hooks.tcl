# Layout steps that need the place-and-route tool's own commands. The flow
# scripts call these procs by name, so another tool needs only this file.

# Routing layers of given nets, which the routers, the wire estimates and
# the repairs keep to. Nets behind buffers added later take them over.
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Repairs keep to the slew, load and fanout limits of the libraries and the
# constraints. Without this the tool also buffers nets into and over hardened
# blocks against switching neighbours, which no limit asks for: at the top
# that took 8,500 buffers on global routes.
proc repair_for_limits_only {} {
  set_signoff_parts -noise_cures 0
}

# Setup, hold and the limits repaired on extracted wires of a routed design,
# hold with the given options of the hold repair; each round routes the
# changed nets again with the given detailed_route options, and a round that
# makes things worse is undone
proc repair_on_extracted_wires {rules setup_margin hold_margin hold_options route_options} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_options \
    -extract_args [list -ext_model_file $rules] -route_args $route_options
}

# Options of the tool's own that the layout scripts add to a step
# placement_setup: setup repair sizes cells and swaps pins, and adds no
#   buffers
# clock_tree: a tree does not wait for another clock's, and clock gates may
#   be copied where the copies can be proved
# hold: only the ends that miss hold are padded, up to the margin
proc tool_options {step} {
  switch $step {
    placement_setup {return {-sequence {size swap}}}
    clock_tree {return {-no_tree_balance -clone_clock_gates}}
    hold {return {-hold_missed_only}}
  }
  error "layout hooks: no options for $step"
}

# The timer's notes that do not stop a stage when the constraints are read
# behind the tree: on the tiles' views (pins that switch as one, tied pins)
# and on the fast library's XOR cells, which lack timing groups of the slow
# library's
proc timer_notes {} {
  return {STA-3792 STA-3793 STA-1122}
}
