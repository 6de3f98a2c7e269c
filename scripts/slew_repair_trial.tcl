# DESIGN REPAIR ON THE BARE NETS OF A SAVED STAGE
# make LEVEL-run SCRIPT=scripts/slew_repair_trial.tcl FPC_SLEW_STAGE=4_cts \
#   [FPC_TRIAL_SLEW_MARGIN=15] [FPC_TRIAL_NO_NOISE_CURE=1]
# The slew, load and length buffers are removed and the design repair runs once more on the
# session's copy, with the given margin and, if asked, with the router settings of the level
# (FPC_TOOL_ROUTE_TCL), which turn the noise cure off. Nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FPC_SLEW_STAGE)
load_design $stage.odb $stage.sdc

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(load_slew|max_length|max_cap|fanout|split|wire)\d+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
remove_buffers [get_cells $names]
estimate_parasitics -placement

set options {}
if {[info exists ::env(FPC_TRIAL_SLEW_MARGIN)]} {
  lappend options -slew_margin $::env(FPC_TRIAL_SLEW_MARGIN)
}
if {[info exists ::env(FPC_TRIAL_NO_NOISE_CURE)] && $::env(FPC_TRIAL_NO_NOISE_CURE)} {
  if {![info exists ::env(FPC_TOOL_ROUTE_TCL)]} {
    utl::error FLW 120 "FPC_TOOL_ROUTE_TCL is not set for this level"
  }
  source $::env(FPC_TOOL_ROUTE_TCL)
}

set before [llength [get_cells *]]
repair_design -verbose {*}$options
puts "SLEW TRIAL $stage: [llength $names] buffers removed, [expr {[llength [get_cells *]] - $before}]\
  cells added with '$options'"
