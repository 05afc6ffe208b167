# Netlist of a database for the four-state reset simulation
read_db $::env(XCHECK_ODB)
write_verilog $::env(XCHECK_NETLIST)
