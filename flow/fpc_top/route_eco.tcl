# SLEW ECO ON THE ROUTED WIRES
# A few long nets behind the placer's timing buffers pass slew repair on their global routes
# and break the 320 ps limit once routed (r11: 365 ps at u_bank1.s5_data[10]). The routed
# database is extracted, and the buffer or inverter that drives each net over the limit is
# swapped for the largest one. A net still over the limit then gets a buffer halfway to its
# load. Only the nets around the changed cells are routed again.
proc slew_violators {} {
  if {[info exists ::fpc_extract_options]} {
    extract_parasitics {*}$::fpc_extract_options -ext_model_file $::env(RCX_RULES)
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/route_eco.spef
    read_spef $::env(RESULTS_DIR)/route_eco.spef
  }
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# EXTRACTION SETTINGS of the layout tool, if it has any
if {[info exists ::env(FPC_TOOL_EXTRACT_TCL)]} {
  source $::env(FPC_TOOL_EXTRACT_TCL)
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD AND SETUP ECO
# Detailed routing and the top's long nets take up to 37 ps of hold slack after the last
# repair on global routes (runs/hold_margin.rst). The routed wires are extracted, and hold is
# repaired again to its own margin, with the flow's repair settings. Hold cells on a pin that
# also ends a long path can take that path's setup slack once it is routed (first release 1.1
# run: -16.1 ps here and -7.3 ps at sign-off on u_bank1.s5_data[111]), so setup is repaired
# after them on the same extraction.
if {[info exists ::env(FPC_TOOL_REPAIR_TCL)]} {
  source $::env(FPC_TOOL_REPAIR_TCL)
}
set holds_before [llength [get_cells hold*]]
slew_violators
global_route -start_incremental
repair_timing_helper -hold -hold_margin $::env(FPC_ECO_HOLD_MARGIN)
repair_timing_helper -setup -setup_margin $::env(FPC_ECO_SETUP_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
puts "hold ECO: [expr {[llength [get_cells hold*]] - $holds_before}] hold buffers inserted"

# LARGER DRIVERS
set pins [slew_violators]
set swaps {}
foreach pin $pins {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $master -> vt]} {
      set target BUFx12f_ASAP7_75t_$vt
    } elseif {[regexp {^INVx\d+_ASAP7_75t_(\w+)$} $master -> vt]} {
      set target INVx13_ASAP7_75t_$vt
    } else {
      continue
    }
    if {$target ne $master} {
      dict set swaps $name $target
    }
  }
}
puts "slew ECO: [llength $pins] pins over the limit, [dict size $swaps] drivers swapped"
if {[dict size $swaps]} {
  global_route -start_incremental
  dict for {name target} $swaps {
    replace_cell [get_cells $name] $target
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# BUFFERS HALFWAY
set pins [slew_violators]
set count 0
if {[llength $pins]} {
  global_route -start_incremental
  foreach pin $pins {
    set load [$block findITerm $pin]
    if {$load eq "NULL" || [$load isOutputSignal]} {
      puts "slew ECO: $pin is no cell input, left as it is"
      continue
    }
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "slew ECO: $pin has no cell driver, left as it is"
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name slew_eco_$count -net_name slew_eco_$count
    incr count
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
puts "slew ECO: [llength $pins] pins still over the limit, $count buffers inserted"
