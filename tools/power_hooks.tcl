# Power analysis steps that need the place-and-route tool's own commands or
# options. scripts/placed_power.tcl calls these procs by name, so another
# tool needs only this file.

# Switching activity of a simulation dump over a window given in the dump's
# own time steps. A netlist's dump names nets, so each net's signal goes to
# every pin on it.
proc read_activity_window {file scope begin end} {
  read_vcd -nets -scope $scope -begin_time $begin -end_time $end $file
}

# Internal, switching, leakage and total power of an instance, in watts
proc instance_power_watts {instance} {
  return [sta::instance_power $instance [sta::cmd_corner]]
}
