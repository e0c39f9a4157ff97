read_db $::env(POWER_DATABASE)
write_verilog $::env(POWER_NETLIST)
