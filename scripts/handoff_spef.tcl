set corner $::env(FPC_CORNER)

# FINAL DATABASE
read_db $::env(FPC_DB)

# RESISTANCE
# The layers and vias take the platform's values. M8 and M9 carry only the supply
# straps, so their missing resistance changes no signal net.
source $::env(FPC_RC)

# EXTRACTION
# The kit has one set of extraction rules, so every corner's file carries the same RC.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(FPC_RCX_RULES)
write_spef $::env(FPC_SPEF)
puts "HANDOFF wrote $::env(FPC_SPEF) at $corner"
