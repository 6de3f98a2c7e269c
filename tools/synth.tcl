set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# LVT comes first because the first library sets the units and the flops' and clock cells' flavour.
# SLVT is held to 32% of cells by the project's own count, not here.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
foreach macro_lib $::env(ADDITIONAL_LIBS) {
  lappend libs $macro_lib
}
read_liberty -cache $out_dir/liberty_cache {*}$libs
if {[string trim $::env(DONT_USE_CELLS)] eq ""} {
  error "the level's config.mk gives no FPC_SYNTH_DONT_USE_CELLS"
}
set_dont_use $::env(DONT_USE_CELLS)

# SETTINGS
set_thread_count $::env(NUM_CORES)
set_flatten_separator .
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Kit cells that the wrappers instantiate (clock gates, the clock muxes' gates) stay as
# written. Before mapping, only these have a library cell as their ref_name.
set wrapper_cells [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
set_dont_touch $wrapper_cells
puts "kept wrapper cells: [llength $wrapper_cells]"

# BUILD
# The stages guide the equivalence proof, which finds no relation at the top without them.
# They leave the netlist unchanged.
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
stat
