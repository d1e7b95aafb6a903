read_db $::env(ECO_ROUTED_DATABASE)
write_verilog $::env(ECO_ROUTED_NETLIST)
