source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FPC_HOLD_STAGE)
set output $::env(FPC_HOLD_OUT)
file delete $output

proc fail {text} {
  puts "HOLD SPREAD FAIL $::env(DESIGN_NAME) $::stage: $text"
  exit 1
}

load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The routed view reads the flow's own extraction once for each corner, because one read
# without -corner left the fast corner's hold about 6 ps off. Earlier stages see the wires that
# the flow's last hold repair saw, from the global routes saved in the database.
if {$stage eq "6_final"} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file isfile $spef]} {
    fail "$spef is missing"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "6_final.spef at each corner"
} else {
  if {![grt::have_routes]} {
    fail "the database holds no global routes"
  }
  estimate_parasitics -global_routing
  set parasitics "global routes"
}

with_output_to_variable units {report_units}
if {![regexp -line {^\s*time 1ps$} $units]} {
  fail "the time unit is not 1ps: [string trim $units]"
}

# HOLD SLACK BY ENDPOINT
# One path an endpoint in each capture clock's group, at each corner.
set clocks [lmap clock [all_clocks] {get_name $clock}]
set channel [open $output.part w]
puts $channel "level\tstage\tcorner\tclock\tpin\tslack_ps"
set rows 0
foreach corner {slow fast} {
  foreach clock $clocks {
    set paths [find_timing_paths -path_delay min -path_group $clock -corner $corner \
                 -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.1f" $::env(DESIGN_NAME) $stage $corner $clock $pin \
                       [get_property $path slack]]
      incr rows
    }
    puts "HOLD SPREAD $stage $corner $clock: [llength $paths] endpoints"
  }
}
close $channel
if {$rows == 0} {
  fail "no hold path was found"
}
file rename -force $output.part $output
puts "HOLD SPREAD DONE $::env(DESIGN_NAME) $stage: $rows endpoints, parasitics from $parasitics"
