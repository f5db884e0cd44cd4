# Netlist of a stage database, for the project's own simulations
read_db $::env(CHECK_DESIGN)
write_verilog $::env(CHECK_NETLIST)
