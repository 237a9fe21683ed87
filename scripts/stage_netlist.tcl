# Netlist of one stage database, for the joined-input record
read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
