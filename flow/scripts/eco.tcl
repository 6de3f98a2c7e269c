set script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl

# START DATABASE
# The stage copies release 1.2's routed partition, its SDC and its chain file beside this
# session's results; the chain file is written again with the new registers.
load_design eco_0_start.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set ::eco_block [ord::get_db_block]
set ::eco_report [open $::env(FPC_ECO_REPORT) w]
set ::eco_start_ms [clock milliseconds]
proc eco_elapsed {} {
  return "[expr {([clock milliseconds] - $::eco_start_ms) / 1000.0}] s"
}
proc eco_report {line} {
  puts $::eco_report $line
  flush $::eco_report
  puts "eco: $line"
}

# Places, masters and wires of the start, against which the figures are counted
set ::eco_start_places [dict create]
foreach inst [$::eco_block getInsts] {
  dict set ::eco_start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set ::eco_start_wires [dict create]
foreach net [$::eco_block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set ::eco_start_wires [$net getName] [list [$wire getLength] [$wire length]]
  }
}

# The router follows every edit from here and routes the touched nets globally at the end.
global_route -start_incremental

source $script_dir/eco_patch.tcl
source $script_dir/eco_place.tcl
source $script_dir/eco_route.tcl
source $script_dir/eco_repair.tcl

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close $::eco_report
