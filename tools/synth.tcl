# Synthesis of one level, driven by the SYNTH_* variables that tools.mk passes

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synthesis: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# Libraries and wire estimate
read_liberty {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
flow_source [setting SYNTH_WIRE_RC]
set_dont_use [setting SYNTH_DONT_USE]

# Sources
read_rtl -top $top {*}[setting SYNTH_RTL]

# Registers stay as written for the RTL checks and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Port budgets count from the registers' mean clock arrival. Without a given
# latency synthesis would count them from the clock port, across the tree.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist [setting SYNTH_NETLIST]
