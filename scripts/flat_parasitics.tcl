# Netlist and parasitics of a routed level, for timing across the hierarchy

source flow/common/setup.tcl

read_db [flow_setting FLOW_INPUT]

# Taps, fillers and decaps have no timing, and no Liberty to link them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
set output [flow_setting FLOW_OUTPUT]
write_verilog -remove_cells $physical $output.v

extract_parasitics -ext_model_file [flow_setting FLOW_PLATFORM]/rcx_patterns.rules
write_spef $output.spef
