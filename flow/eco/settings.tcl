# Tile ECO settings: the contribution flag of release 1.1

# The new register, named as synthesis of the changed RTL names it, so that
# equivalence pairs it with the RTL's
set flag_name {matrix.matrix_loaded$_DFFE_PP_}
set flag_master SDFHx1_ASAP7_75t_R

# Cells of the change. The flop has only QN, so an inverter gives the flag
# for the next-state gate and the gate into the ready net.
set inverter_master INVx1_ASAP7_75t_R
set next_master OA21x2_ASAP7_75t_R
set gate_master AND2x2_ASAP7_75t_R
# The scan output crosses the tile to the east edge and, in the top, goes
# on to a chip port that is timed at the functional clock, so its buffer is
# a strong one
set scan_in_buffer_master BUFx2_ASAP7_75t_R
set scan_out_buffer_master BUFx6f_ASAP7_75t_R

# Objects of release 1.0 that the change connects to
set ready_flop {control.ready$_DFFE_PP_}
set ready_sync_first {matrix.ready_sync.stage[0]$_DFF_P_}
set reset_flop {control.reset_n$_DFF_P_}
set active_gate matrix.active_gate.gate
set core_chains {0 1 2 3}

# Hold is repaired on the changed nets only, with the margin of the tile's
# own stages
set eco_hold_margin 10
