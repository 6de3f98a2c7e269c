# SRAM CLOCK PINS BACK ON THE TREE
# Each SRAM gets a leaf buffer of its own beside its clock pins. It is fed from the net above
# the leaf of the nearest flop that shared its clock, so that it is clocked at the level of
# those flops. A clock pin loads 25 fF, as much as fifty flops, so the pins cannot share
# a leaf built for the flops without breaking the clock slew limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name mterm siblings
  dict lappend sram_pins $inst_name [list $mterm $siblings]
}

set sram_index 0
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set iterms {}
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    set iterm [$inst getITerm [lindex $pin 0]]
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + double($x) / [llength $pins]}]
    set pin_y [expr {$pin_y + double($y) / [llength $pins]}]
    lappend iterms $iterm
  }

  # nearest flop that shared the clock
  set best ""
  foreach name [lindex $pins 0 1] {
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]

  # Feed from above the leaf buffer. A leaf driven by anything but a buffer (a clock gate
  # or the root) feeds the new buffer itself, one stage later.
  set source $leaf
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set source [[$driver findITerm A] getNet]
      set master [$driver getMaster]
    }
  }

  # beside the macro on its pin side, legalised below
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - [$master getWidth]}]
  } else {
    set buffer_x [$box xMax]
  }
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$sram_index"]
  $buffer setLocation $buffer_x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "$inst_name on [$buffer getName] ([$master getName]) from [$source getName],\
    above the leaf of [$best getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um away"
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
