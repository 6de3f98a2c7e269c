read_db $::env(FPC_DB)
write_def $::env(FPC_DEF)
write_verilog $::env(FPC_NETLIST)
