set corner $::env(FPC_VIEW_CORNER)
set view_dir $::env(FPC_VIEW_DIR)
file mkdir $view_dir

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every
# view would take the slow corner's clock-to-output and hide hold misses at the top.
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { utl::error FLW 60 "unknown view corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# LATEST DATABASE OF THE PARTITION
set stage ""
foreach candidate {6_final 5_route 4_cts 3_place} {
  if {[file exists $::env(RESULTS_DIR)/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  utl::error FLW 61 "no placed or routed database of $::env(DESIGN_NAME) in $::env(RESULTS_DIR)"
}
read_db $::env(RESULTS_DIR)/$stage.odb
puts "partition views from $stage.odb at the $corner corner"

# The view SDC leaves out set_driving_cell, which the timing model would otherwise
# count into every arc.
read_sdc $::env(FPC_VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
if {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage in {6_final 5_route}} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name fpc_port_$corner -cell_name fpc_port $view_dir/fpc_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fpc_port.lef
}
puts "wrote the $corner view of $stage.odb to $view_dir"
