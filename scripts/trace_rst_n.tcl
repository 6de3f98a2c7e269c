# RESET ARC OF THE PARTITION VIEW
# Loads a finished partition at one corner with the view constraints, as the view is written,
# and reports what sets the view's setup arc of rst_n: the worst rst_n paths to each clock, and
# the worst hold path into the endpoint that ends the worst one. Run through the flow's run
# target with RUN_SCRIPT set to this file, FPC_TRACE_LIBS to the corner's Liberty list and
# FPC_VIEW_SDC to constraints/fpc_port_view.sdc. Nothing is written back.
foreach lib $::env(FPC_TRACE_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FPC_VIEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FPC_TOOL_EXTRACT_TCL)]} {
  source $::env(FPC_TOOL_EXTRACT_TCL)
}
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::fpc_extract_options]} {
  extract_parasitics {*}$::fpc_extract_options -ext_model_file $::env(RCX_RULES)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

puts "=== rst_n net"
report_net -connections [get_nets -of_objects [get_ports rst_n]]
foreach clock {rx_hi core_clk} {
  puts "=== worst rst_n paths captured by $clock"
  report_checks -from [get_ports rst_n] -to [get_clocks $clock] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2 -group_path_count 3
}
set worst [lindex [find_timing_paths -from [get_ports rst_n] -to [get_clocks rx_hi] \
  -path_delay max -sort_by_slack] 0]
if {$worst eq ""} {
  utl::error FLW 95 "no rst_n path captured by rx_hi"
}
set endpoint [get_property $worst endpoint]
puts "=== worst hold paths into [get_full_name $endpoint]"
report_checks -to $endpoint -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 -group_path_count 2
