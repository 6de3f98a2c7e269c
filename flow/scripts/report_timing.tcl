source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FPC_STAGE).odb $::env(FPC_STAGE).sdc
set placed [expr {$::env(FPC_STAGE) eq "3_place" && [info exists ::env(FPC_PRETREE_SDC)]}]
if {$placed} {
  source $::env(FPC_PRETREE_SDC)
}
estimate_parasitics -placement

# The flow's first setup repair comes after the tree, so the placed view repairs this
# session's copy first. It is never written back.
if {$placed} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/$::env(FPC_STAGE)_timing.rpt w]
puts $report "stage $::env(FPC_STAGE), placement parasitics"
puts $report [format "%-10s %-6s %-6s %10s %10s %9s" clock check corner worst_ps tns_ps failing]

# WORST SLACK AND TNS BY CLOCK
# Setup at the slow corner and hold at both, by the capturing clock's path group.
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set corners [expr {$check eq "setup" ? "slow" : "slow fast"}]
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set paths [find_timing_paths -path_group $name -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set worst {}
      set tns 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq ""} { set worst $slack }
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} { set worst "-" } else { set worst [format %.1f $worst] }
      puts $report [format "%-10s %-6s %-6s %10s %10.1f %9d" $name $check $corner $worst $tns $failing]
    }
  }
}

# Every path group together, set_max_delay bounds between clocks included
foreach corner {slow fast} {
  puts $report [format "%-10s %-6s %-6s %10.1f %10.1f" all setup $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $report [format "%-10s %-6s %-6s %10.1f %10.1f" all hold $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

# WORST PATHS
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -path_delay max -corner slow -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/$::env(FPC_STAGE)_paths_[get_name $clock].rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/$::env(FPC_STAGE)_paths_worst.rpt
puts [exec cat $::env(REPORTS_DIR)/$::env(FPC_STAGE)_timing.rpt]
