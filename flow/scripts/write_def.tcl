read_db $::env(FPC_DB)
write_def $::env(FPC_DEF)
