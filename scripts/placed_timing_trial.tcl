source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FPC_STAGE).odb $::env(FPC_STAGE).sdc
foreach addition $::env(FPC_ADDITIONS) {
  puts "TRIAL addition $addition"
  source $addition
}
estimate_parasitics -placement

proc summary {label} {
  puts "TRIAL $label setup [format %.1f [worst_slack -max -corner slow]] tns [format %.1f [total_negative_slack -max -corner slow]]"
  set paths [find_timing_paths -path_group core_clk -path_delay max -corner slow -group_path_count 1]
  puts "TRIAL $label core_clk [format %.1f [get_property [lindex $paths 0] slack]] at [get_full_name [get_property [lindex $paths 0] endpoint]]"
  puts "TRIAL $label hold slow [format %.1f [worst_slack -min -corner slow]] fast [format %.1f [worst_slack -min -corner fast]]"
}

# AS PLACED
summary placed
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $::env(FPC_TRIAL_OUT)_placed.rpt

# AFTER A SETUP REPAIR of this session's copy, which is never saved
if {$::env(FPC_REPAIR)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
  summary repaired
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::env(FPC_TRIAL_OUT)_repaired.rpt
}
