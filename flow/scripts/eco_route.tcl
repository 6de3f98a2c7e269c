set block $::eco_block

# WIRES OF THE TOUCHED NETS
# Every net whose pins changed loses its wire and is routed again in full. The router keeps
# the wires of all other nets, though it may move some of them to make way.
set destroyed 0
dict for {name flag} $::eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental

# DETAILED ROUTES
# The router writes its report only where violations are left.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set faults [check_wiring]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 230 "the ECO leaves unrouted nets"
}
if {$faults || ([file exists $drc_report] && [file size $drc_report])} {
  utl::error FLW 231 "the ECO's routes have violations ($drc_report) or $faults wiring faults"
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb
eco_report "routed: [dict size $::eco_touched] touched nets, $destroyed of them with wires taken off,\
  no violation and no wiring fault ([eco_elapsed])"
