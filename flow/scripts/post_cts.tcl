# SRAM CLOCK GATES BACK ON THE TREE
# Each SRAM's gates take the place of a leaf buffer, beside the SRAM's clock pins, so that the
# pins are clocked at the level of the flops that shared their clock. The gates of one SRAM are
# fed by a buffer of their own, a copy of the one that drives the leaf buffer of the nearest of
# those flops, placed beside it on the same net. A gate's clock pin loads 5.7 fF, and on a net
# built for leaf buffers two of them at the net's far end took the slew to 60 ps at TT. Beside
# the SRAM, the new buffer's input wire ran up to 30 um and its slew to 200 ps at SS.
# The gate is sized up to the strength of a leaf buffer: the wrapper's ICGx2 drives the 25 fF
# clock pin with about 160 ps of slew at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_gates [dict create]
foreach entry $::sram_clock_gates {
  lassign $entry gate_name inst_name mterm siblings
  dict lappend sram_gates $inst_name [list $gate_name $mterm $siblings]
}

set sram_index 0
dict for {inst_name gates} $sram_gates {
  set inst [$block findInst $inst_name]
  set pin_x 0
  set pin_y 0
  foreach entry $gates {
    lassign [[$inst getITerm [lindex $entry 1]] getAvgXY] found x y
    set pin_x [expr {$pin_x + double($x) / [llength $gates]}]
    set pin_y [expr {$pin_y + double($y) / [llength $gates]}]
  }

  # nearest flop that shared the clock
  set best ""
  foreach name [lindex $gates 0 2] {
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]

  # Two levels above the leaf, through buffers only. Where the tree has fewer buffer levels
  # there, the gates hang on the net that it has.
  set source $leaf
  set master ""
  for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    set master [$driver getMaster]
    set upper $driver
    set source [[$driver findITerm A] getNet]
  }

  # beside the macro on its pin side, legalised below
  set box [$inst getBBox]
  set gate_master [[ord::get_db] findMaster $::env(FPC_SRAM_GATE_CELL)]
  set west [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
  set cell_x [expr {$west ? [$box xMin] - [$gate_master getWidth] : [$box xMax]}]

  set gate_net $source
  if {$level == 2} {
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$sram_index"]
    lassign [$upper getLocation] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block "sram_clock_$sram_index"]
    $gate_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $gate_net
  }

  foreach entry $gates {
    lassign $entry gate_name mterm
    set gate [$block findInst $gate_name]
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $gate_net
    lassign [[$inst getITerm $mterm] getAvgXY] found x y
    $gate setLocation $cell_x $y
    $gate setPlacementStatus PLACED
    puts "$gate_name for $inst_name/[$mterm getName] on [$gate_net getName] from [$source getName],\
      $level levels above the leaf of [$best getName],\
      [format %.1f [expr {$best_distance / double($dbu)}]] um away"
  }
  incr sram_index
}
global_connect

# SCAN CHAINS by clock leaf, before hold repair
source $::env(FPC_SCAN_RESTITCH_TCL)

# Port delays follow the built tree, so the constraints are read again once it stands.
# Their per-clock delays are added (-add_delay) against a reference pin, so the ideal ones of
# placement are removed first, or both would be timed.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(FPC_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# TIMING BUFFERS OF GLOBAL PLACEMENT
# Timed global placement buffers paths before the tree exists. Once the tree stands, each of
# its buffers whose paths keep more setup slack than FPC_TIMING_BUFFER_KEEP_PS is taken out,
# and the design repair puts back only what slew and load need.
if {[info exists ::env(FPC_TIMING_BUFFER_KEEP_PS)]} {
  set placed_buffers [get_cells rebuffer*]
  set unneeded {}
  foreach inst $placed_buffers {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $output slack_max] > $::env(FPC_TIMING_BUFFER_KEEP_PS)} {
      lappend unneeded $inst
    }
  }
  remove_buffers $unneeded
  puts "timing buffers of global placement: [llength $unneeded] of [llength $placed_buffers] removed"
  repair_design_helper
  estimate_parasitics -placement
}

if {[info exists ::env(FPC_TOOL_REPAIR_TCL)]} {
  source $::env(FPC_TOOL_REPAIR_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose
