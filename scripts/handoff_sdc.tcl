foreach lib $::env(FPC_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FPC_LEFS) {
  read_lef $lef
}
read_def $::env(FPC_DEF)

# PARASITICS
# The budgets take as reference the register whose clock arrival lies nearest the mean, so
# the wires are read first, with the corner's Liberty.
read_spef $::env(FPC_SPEF)

# MODE CONSTRAINTS
# The mode files are Tcl that loops over ports and sources the level's common file and the
# sign-off helper for the port budgets. The hand-off copy is the timer's own expansion of
# them, with every object named and each budget written out against its reference pin, as
# for a routed layout, so it needs neither.
set ::clock_tree_built 1
read_sdc $::env(FPC_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FPC_OUT_SDC)
puts "HANDOFF wrote $::env(FPC_OUT_SDC) from $::env(FPC_SDC)"
