# FINAL LAYOUT
# The Liberty sets the units in which the layer resistance below is given.
foreach lib $::env(FPC_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FPC_LEFS) {
  read_lef $lef
}
read_def $::env(FPC_DEF)

# RESISTANCE
# The layers and vias take the platform's values. M8 and M9 carry only the supply
# straps, so their missing resistance changes no signal net.
source $::env(FPC_RC)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FPC_RCX_RULES)
write_spef $::env(FPC_SPEF)
puts "HANDOFF wrote $::env(FPC_SPEF)"
