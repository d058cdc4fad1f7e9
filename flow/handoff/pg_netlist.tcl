# Netlist of a final database with supplies and every physical-only cell

source flow/common/setup.tcl

read_db [flow_setting FLOW_INPUT]
write_verilog -include_pwr_gnd [flow_setting FLOW_OUTPUT]
