# cuanza_ttd timing, in ps and fF; SIGNOFF_MODE picks func (default) or shift

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "cuanza_ttd.sdc: unknown mode $mode"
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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival ring_clk]

# Scan ports by clock
# Chain 4 of each group of five runs on ring_clk, as in the tiles.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set ring_scan_in [get_ports {scan_in[4] scan_in[9]}]
set ring_scan_out [get_ports {scan_out[4] scan_out[9]}]

if {$mode eq "func"} {

  # Element bus on clk_core
  set_input_delay {*}$core -max 350 [get_ports elem_*]
  set_input_delay {*}$core -min 0 [get_ports elem_*]

  # Beam-sum cascade on clk_core
  set_input_delay {*}$core -max 500 [get_ports bsum_in_*]
  set_input_delay {*}$core -min 0 [get_ports bsum_in_*]
  set_output_delay {*}$core -max 400 [get_ports bsum_out_*]
  set_output_delay {*}$core -min 0 [get_ports bsum_out_*]

  # Beam switch on clk_core
  set_input_delay {*}$core -max 500 [get_ports beam_switch]
  set_input_delay {*}$core -min 0 [get_ports beam_switch]

  # Ring on ring_clk
  set_input_delay {*}$ring -max 10000 [get_ports {ring_en ring_in}]
  set_input_delay {*}$ring -min 0 [get_ports {ring_en ring_in}]
  set_output_delay {*}$ring -max 10000 [get_ports ring_out]
  set_output_delay {*}$ring -min 0 [get_ports ring_out]

  # Scan ports
  set_input_delay {*}$core -max 500 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 500 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$ring -max 500 $ring_scan_in
  set_input_delay {*}$ring -min 0 $ring_scan_in
  set_output_delay {*}$ring -max 500 $ring_scan_out
  set_output_delay {*}$ring -min 0 $ring_scan_out

} else {

  # Tester budgets on clk_core
  set core_inputs [get_ports {beam_switch elem_* bsum_in_*}]
  set core_outputs [get_ports bsum_out_*]
  set_input_delay {*}$core -max 4000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 4000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$core -max 4000 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 4000 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out

  # Tester budgets on ring_clk
  set_input_delay {*}$ring -max 4000 [get_ports {ring_en ring_in}]
  set_input_delay {*}$ring -min 0 [get_ports {ring_en ring_in}]
  set_output_delay {*}$ring -max 4000 [get_ports ring_out]
  set_output_delay {*}$ring -min 0 [get_ports ring_out]
  set_input_delay {*}$ring -max 4000 $ring_scan_in
  set_input_delay {*}$ring -min 0 $ring_scan_in
  set_output_delay {*}$ring -max 4000 $ring_scan_out
  set_output_delay {*}$ring -min 0 $ring_scan_out

}

# Asynchronous resets
# rst_n and ring_rst_n reach only their synchronizers. We give them no budget
# at the pin and bound the wire to the first stage instead.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The reset pins are asynchronous, so a hold check at their synchronizers means nothing.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk_core and ring_clk
# Status toggles go from the core to the ring's read-only positions through
# synchronizers; we bound the crossing, since the two clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
# The ready flag, the busy flags and the shadow coarse delays go from the ring
# to the core, the flags through synchronizers and the delays only while the
# flags hold them still.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
