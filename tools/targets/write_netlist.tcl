# Verilog netlist of a placed top database, for development runs before routing

read_db $::env(TARGETS_NETLIST_ODB)
write_verilog $::env(TARGETS_NETLIST_OUT)
