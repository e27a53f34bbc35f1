# Verilog netlist of a level's database, for the netlist checks
read_db $::env(DB)
write_verilog $::env(NETLIST)
