foreach lib $::env(FPC_LIBS) {
  read_liberty $lib
}
read_db $::env(FPC_DB)

# MODE CONSTRAINTS
# The mode files are Tcl that loops over ports and sources the level's common file. The
# hand-off copy is the timer's own expansion of them, with every object named.
read_sdc $::env(FPC_SDC)
write_sdc -no_timestamp $::env(FPC_OUT_SDC)
puts "HANDOFF wrote $::env(FPC_OUT_SDC) from $::env(FPC_SDC)"
