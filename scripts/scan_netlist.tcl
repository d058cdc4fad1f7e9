# Netlist of a routed database for scan simulation, physical cells kept

read_db $::env(FLOW_INPUT)
write_verilog $::env(FLOW_OUTPUT)
