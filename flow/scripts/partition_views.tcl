set corner $::env(FPC_VIEW_CORNER)
set view_dir $::env(FPC_VIEW_DIR)
file mkdir $view_dir

# ONE CORNER A SESSION
# With several corners loaded, the fast view took the slow corner's clock-to-output and would
# hide hold misses at the top.
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { utl::error FLW 60 "unknown view corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# FINISHED PARTITION
set db $::env(RESULTS_DIR)/6_final.odb
if {![file exists $db]} {
  utl::error FLW 61 "$db is missing: the partition is not finished"
}
read_db $db

# The view constraints leave out set_driving_cell, which the model would add to every arc
# (the clock port's driver included). The check below keeps it so.
set ::clock_tree_built 1
read_sdc $::env(FPC_VIEW_SDC)
set sdc_check $view_dir/fpc_port_$corner.sdc
write_sdc -no_timestamp $sdc_check
if {![catch {exec grep -c set_driving_cell $sdc_check}]} {
  utl::error FLW 62 "$::env(FPC_VIEW_SDC) sets a driving cell"
}
file delete $sdc_check
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(FPC_TOOL_EXTRACT_TCL)]} {
  source $::env(FPC_TOOL_EXTRACT_TCL)
}
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::fpc_extract_options]} {
  extract_parasitics {*}$::fpc_extract_options -ext_model_file $::env(RCX_RULES)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/fpc_port_$corner.spef
  read_spef $view_dir/fpc_port_$corner.spef
}

# VIEWS
write_timing_model -library_name fpc_port_$corner -cell_name fpc_port $view_dir/fpc_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fpc_port.lef
}
puts "wrote the $corner view of [file tail $db] to $view_dir"
