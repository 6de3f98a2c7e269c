# SRAM CLOCK PINS BACK ON THE TREE
# Each pin joins the leaf net of the nearest flop that shared its clock net before the tree.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name mterm siblings
  set inst [$block findInst $inst_name]
  set iterm [$inst getITerm $mterm]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach name $siblings {
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  $iterm connect $leaf
  puts "$inst_name/[$mterm getName] on [$leaf getName] beside [$best getName],\
    [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
}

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
repair_timing_helper
detailed_placement
check_placement -verbose
