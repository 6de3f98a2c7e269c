source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE as the flow runs it
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# BLOCK OUTLINES
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} { continue }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq $::env(FPC_PARTITION_MASTER)} { lappend partitions $outline } else { lappend srams $outline }
}

proc overlaps {box outlines} {
  lassign $box x0 y0 x1 y1
  foreach outline $outlines {
    lassign $outline a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
  }
  return 0
}

# SIGNAL NETS BY THEIR GUIDES, before the repair
set out [open $::env(FPC_TRIAL_OUT)_nets.tsv w]
puts $out [join {net guide_um layers over_partition over_sram into} "\t"]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set layers {}
  set over_partition {}
  set over_sram {}
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    lappend layers $layer
    set length [expr {$length + max([$box dx], [$box dy])}]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[overlaps $corners $partitions]} { lappend over_partition $layer }
    if {[overlaps $corners $srams]} { lappend over_sram $layer }
  }
  set into {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} { lappend into [$master getName] }
  }
  puts $out [join [list [$net getName] [format %.1f [expr {double($length) / $dbu}]] \
    [join [lsort -unique $layers] ,] [join [lsort -unique $over_partition] ,] \
    [join [lsort -unique $over_sram] ,] [join [lsort -unique $into] ,]] "\t"]
}
close $out

# REPAIR with the trial's settings
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
puts "TRIAL settings: $::env(FPC_TRIAL_SETTINGS)"
eval $::env(FPC_TRIAL_SETTINGS)
repair_design_helper

# NEW BUFFERS, each with the net above its chain
set out [open $::env(FPC_TRIAL_OUT)_buffers.tsv w]
puts $out [join {buffer master root_net} "\t"]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  incr added
  set cell $inst
  set root ""
  for {set hop 0} {$hop < 1000} {incr hop} {
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet]; break }
    }
    if {$input eq "" || $input eq "NULL"} { break }
    set root [$input getName]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [dict exists $before [$driver getName]]} { break }
    set cell $driver
  }
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $root] "\t"]
}
close $out
puts "TRIAL buffers added by the design repair: $added"

# TIMING REPAIR as the flow runs it
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/trial_post_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
puts "TRIAL instances after the timing repair: [llength [$block getInsts]]"
puts "TRIAL setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
