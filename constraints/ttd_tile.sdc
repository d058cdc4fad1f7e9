# ttd_tile timing, in ps and fF; SIGNOFF_MODE picks func (default) or shift

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "ttd_tile.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 1000
  set ring_period 20000
} else {
  set core_period 10000
  set ring_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# scan_en is 0 in mission mode and 1 in scan shift, so each mode times only its own paths.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival ring_clk]

# Cascade on clk_core
# The hop from register B of one tile through the top's wiring to the crossbar
# and partial-sum register of the next has 1000 ps less 30 of uncertainty. We
# give the sending tile 200 ps from its register to the pin, the wiring between
# the tiles 50 ps and the receiving tile the rest, 720 ps from its pin.
set_input_delay {*}$core -max 250 [get_ports bsum_in_*]
set_input_delay {*}$core -min 0 [get_ports bsum_in_*]
set_output_delay {*}$core -max 800 [get_ports bsum_out_*]
set_output_delay {*}$core -min 0 [get_ports bsum_out_*]

# Feed on clk_core
# The top's feeder register reaches the south edge of the lower tile in 250 ps.
# The lower tile passes the feed of the upper tile through in 170 ps, and 50 ps
# of wiring join its north edge to the upper tile, whose own feed thus arrives
# at 500 ps and has 470 ps to its register.
set_input_delay {*}$core -max 250 [get_ports ft_feed_in_*]
set_input_delay {*}$core -min 0 [get_ports ft_feed_in_*]
set_output_delay {*}$core -max 550 [get_ports ft_feed_out_*]
set_output_delay {*}$core -min 0 [get_ports ft_feed_out_*]
set_input_delay {*}$core -max 500 [get_ports feed_*]
set_input_delay {*}$core -min 0 [get_ports feed_*]

# Core reset on clk_core
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Ring on ring_clk
# One ring_clk cycle carries a bit from the last position of one segment,
# through the top and the lower tile's feedthrough, to the first position of
# the next. Shares of the period: 20% from the register to ring_out, 30% to the
# feedthrough inputs, 20% through the tile, 60% to the own ring inputs.
set ring_pins {ring_en ring_in ring_rst_n}
set ring_through_in {ft_ring_en_in ft_ring_in_in ft_ring_out_in}
set ring_through_out {ft_ring_en_out ft_ring_in_out ft_ring_out_out}
set_input_delay {*}$ring -max [expr {0.6 * $ring_period}] [get_ports $ring_pins]
set_input_delay {*}$ring -min 0 [get_ports $ring_pins]
set_output_delay {*}$ring -max [expr {0.8 * $ring_period}] [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]
set_input_delay {*}$ring -max [expr {0.3 * $ring_period}] [get_ports $ring_through_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_through_in]
set_output_delay {*}$ring -max [expr {0.5 * $ring_period}] [get_ports $ring_through_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_through_out]

# Late busy flag on ring_clk
# ring_busy lands on a clk_core synchronizer, and the crossing bound of 1000 ps
# counts from the top's flag register. The top gets 500 ps of it up to the
# upper tile's pin: 200 to the lower tile, 250 through it and 50 between.
set_input_delay {*}$ring -max 500 [get_ports ring_busy]
set_input_delay {*}$ring -min 0 [get_ports ring_busy]
set_input_delay {*}$ring -max 200 [get_ports ft_ring_busy_in]
set_input_delay {*}$ring -min 0 [get_ports ft_ring_busy_in]
set_output_delay {*}$ring -max [expr {$ring_period - 450}] [get_ports ft_ring_busy_out]
set_output_delay {*}$ring -min 0 [get_ports ft_ring_busy_out]

# Scan ports
# In mission mode the chain ends are timed through the top to the chip's
# scan_out pins, whose own budget is 500 ps. The route from the far tile to
# those pins takes about 300 ps, so the tile keeps 200 ps from its last flop
# to the pin, as on bsum_out, and repair inside the tile cannot spend slack
# that the chip's path needs.
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 800 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring -max 500 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# Crossings between clk_core and ring_clk
# Status bits go from the core to the ring's read-only positions; we bound the
# crossing, since the two clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
# The shadow matrix and the busy flag go from the ring to the core, the flag
# through a synchronizer and the matrix only while the flag holds it still.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
