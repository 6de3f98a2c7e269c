# SLEW AND LOAD BUFFERS BY THE NET ABOVE THEM
# make LEVEL-run SCRIPT=scripts/slew_nets.tcl FPC_SLEW_STAGE=4_cts FPC_SLEW_OUT=prefix
# Each tree of slew, load and length buffers is traced up to the net above it (its root) and
# down to its loads. The buffers are then removed, and each root net is read against its own
# Liberty limits on placement estimates, first with its driver as it stands and then with the
# largest usable cell of the same function. The trees of timing buffers (rebuffer*) are listed
# by root, for comparison with other databases. Writes prefix.roots.tsv, prefix.buffers.tsv
# and prefix.timing.tsv. Only the session's copy of the design is changed.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FPC_SLEW_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(FPC_SLEW_OUT)

# Same classes as scripts/cell_growth.py
proc buffer_class {inst} {
  set name [$inst getName]
  if {[regexp {^(load_slew|max_length|max_cap|fanout|split|wire)\d+$} $name]} { return slew }
  if {[regexp {^rebuffer\d+$} $name]} { return timing }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return [list none NULL]
}

proc pin_name {kind object} {
  if {$kind eq "iterm"} { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
  if {$kind eq "bterm"} { return [$object getName] }
  return none
}

# TREE WALKS
# Up from a buffer while the driver is a buffer of the given classes
proc root_of {inst classes} {
  for {set step 0} {$step < 10000} {incr step} {
    set net [input_net $inst]
    if {$net eq "NULL"} { return [list NULL none NULL] }
    lassign [driver_of $net] kind object
    if {$kind eq "iterm" && [buffer_class [$object getInst]] in $classes} {
      set inst [$object getInst]
      continue
    }
    return [list $net $kind $object]
  }
  return [list NULL none NULL]
}

# Down from a net through buffers of the given classes
proc loads_of {net classes} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[buffer_class $inst] in $classes} {
        set below [output_net $inst]
        if {$below ne "NULL"} { lappend frontier $below }
        continue
      }
      lappend loads [list iterm $iterm]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list bterm $bterm] }
    }
  }
  return $loads
}

proc load_kind {kind object} {
  if {$kind eq "bterm"} { return port }
  set master [[$object getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return [expr {[string match fake* [$master getName]] ? "sram" : "partition"}]
  }
  set pin [[$object getMTerm] getName]
  if {$pin in {SE SI D}} { return $pin }
  return gate
}

proc ranked {counts} {
  set order [lsort -integer -decreasing -stride 2 -index 1 $counts]
  return [join [lmap {key value} [lrange $order 0 11] {string cat $key=$value}] ,]
}

# UNITS ON BOTH SIDES
# The netlist is flat, so gates carry no unit. A net is named by the first instances with a
# unit in their name (u_bank0.s5_data...) within three gates of its loads, and behind its driver.
proc units_reached {loads} {
  set units [dict create]
  set frontier {}
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "iterm"} { lappend frontier [list [$object getInst] 0] }
  }
  set seen [dict create]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] inst depth
    set frontier [lrange $frontier 1 end]
    set name [$inst getName]
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    if {[string first . $name] > 0} {
      dict incr units [lindex [split $name .] 0]
      continue
    }
    if {$depth >= 3 || [[$inst getMaster] getType] eq "BLOCK"} { continue }
    set net [output_net $inst]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend frontier [list [$iterm getInst] [expr {$depth + 1}]] }
    }
  }
  return [ranked [dict get $units]]
}

proc units_behind {kind object} {
  if {$kind ne "iterm"} { return port }
  set units [dict create]
  set frontier [list [list [$object getInst] 0]]
  set seen [dict create]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] inst depth
    set frontier [lrange $frontier 1 end]
    set name [$inst getName]
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    if {[string first . $name] > 0 || [[$inst getMaster] getType] eq "BLOCK"} {
      dict incr units [lindex [split $name .] 0]
      continue
    }
    if {$depth >= 3} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      lassign [driver_of [$iterm getNet]] up_kind up_object
      if {$up_kind eq "iterm"} {
        lappend frontier [list [$up_object getInst] [expr {$depth + 1}]]
      } elseif {$up_kind eq "bterm"} {
        dict incr units port
      }
    }
  }
  return [ranked [dict get $units]]
}

# The port behind port buffers and timing buffers, else the root pin itself
proc source_of {kind object} {
  set start [pin_name $kind $object]
  for {set step 0} {$step < 1000 && $kind eq "iterm"} {incr step} {
    set inst [$object getInst]
    if {![regexp {^input\d+$} [$inst getName]] && [buffer_class $inst] ne "timing"} { break }
    set net [input_net $inst]
    if {$net eq "NULL"} { break }
    lassign [driver_of $net] kind object
  }
  if {$kind eq "bterm"} { return [$object getName] }
  return $start
}

# TREES OF SLEW AND LOAD BUFFERS
set roots [dict create]
set buffers_out [open $prefix.buffers.tsv w]
puts $buffers_out "buffer\tmaster\troot\tlogical_root"
set slew_buffers {}
foreach inst [$block getInsts] {
  if {[buffer_class $inst] ne "slew"} { continue }
  lappend slew_buffers [$inst getName]
  lassign [root_of $inst slew] net kind object
  lassign [root_of $inst {slew timing}] logical_net logical_kind logical_object
  set root [pin_name $kind $object]
  set logical [pin_name $logical_kind $logical_object]
  puts $buffers_out "[$inst getName]\t[[$inst getMaster] getName]\t$root\t$logical"
  if {[dict exists $roots $root]} {
    dict with roots $root { incr buffers }
    continue
  }

  set loads [loads_of $net slew]
  set kinds [dict create]
  foreach load $loads {
    dict incr kinds [load_kind {*}$load]
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach item [concat $loads [list [list $kind $object]]] {
    lassign $item item_kind item_object
    if {$item_kind eq "iterm"} {
      lassign [[$item_object getInst] getLocation] x y
    } elseif {$item_kind eq "bterm"} {
      set box [$item_object getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }

  # worst setup slack of the paths through the net, with its buffers in place
  set slack -
  if {$kind eq "iterm"} {
    catch {set slack [format %.1f [get_property [get_pins $root] slack_max]]}
  }
  dict set roots $root [dict create buffers 1 \
    master [expr {$kind eq "iterm" ? [[[$object getInst] getMaster] getName] : "port"}] \
    net [$net getName] source [source_of $kind $object] logical $logical loads [llength $loads] \
    kinds [ranked [dict get $kinds]] units [units_reached $loads] behind [units_behind $kind $object] \
    span [format %.1f [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]] slack $slack]
}
close $buffers_out

# TREES OF TIMING BUFFERS
set timing [dict create]
foreach inst [$block getInsts] {
  if {[buffer_class $inst] ne "timing"} { continue }
  lassign [root_of $inst {slew timing}] net kind object
  dict incr timing [pin_name $kind $object]
}
set timing_out [open $prefix.timing.tsv w]
puts $timing_out "logical_root\tbuffers"
dict for {root count} $timing { puts $timing_out "$root\t$count" }
close $timing_out

# ROOT NETS WITHOUT THEIR BUFFERS
# Every pin of the net is read against its own limit (max_transition of the pin or its
# library, max_capacitance of the driver); the ratio of value to limit decides the worst pin.
remove_buffers [get_cells $slew_buffers]
set left 0
foreach name $slew_buffers {
  if {[$block findInst $name] ne "NULL"} { incr left }
}
estimate_parasitics -placement

proc worst_check {report section} {
  set worst ""
  set inside 0
  foreach line [split $report \n] {
    set text [string trim $line]
    if {[regexp {^max (slew|capacitance|fanout)$} $text]} {
      set inside [expr {$text eq $section}]
      continue
    }
    if {!$inside} { continue }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value]} {
      set ratio [expr {$limit > 0 ? $value / $limit : 0}]
      if {$worst eq "" || $ratio > [lindex $worst 0]} {
        set worst [list $ratio $value $limit $pin]
      }
    }
  }
  if {$worst eq ""} { return [list - - - -] }
  return $worst
}

proc net_checks {root} {
  if {[string match */* $root]} {
    set pins [get_pins -quiet $root]
  } else {
    set pins [get_ports -quiet $root]
  }
  if {![llength $pins]} { return [list {- - - -} {- - - -}] }
  set net [get_nets -quiet -of_objects $pins]
  if {![llength $net]} { return [list {- - - -} {- - - -}] }
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -net $net -max_count 1000000
  }
  return [list [worst_check $report "max slew"] [worst_check $report "max capacitance"]]
}

set bare [dict create]
dict for {root fields} $roots {
  dict set bare $root [net_checks $root]
}

# LARGEST DRIVER OF ITS KIND
# Same function and threshold voltage, not barred by the flow, clock cells left out
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
set swapped [dict create]
dict for {root fields} $roots {
  if {![string match */* $root]} { continue }
  set inst [get_cells -quiet [file dirname $root]]
  if {![llength $inst]} { continue }
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(\w+)$} $master -> vt]} { continue }
  set best $master
  set best_size 0
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
    set name [get_name $cell]
    if {![string match *_ASAP7_75t_$vt $name] || [string match CK* $name]} { continue }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred || ![regexp {x(\d+)(f?)_} $name -> size fast]} { continue }
    set size [expr {$size + ($fast eq "f" ? 0.5 : 0)}]
    if {$size > $best_size} {
      set best $name
      set best_size $size
    }
  }
  if {$best ne $master} {
    replace_cell $inst [lindex [get_lib_cells */$best] 0]
  }
  dict set swapped $root $best
}
estimate_parasitics -placement
set strong [dict create]
dict for {root fields} $roots {
  dict set strong $root [net_checks $root]
}

# ONE LINE A ROOT
set roots_out [open $prefix.roots.tsv w]
puts $roots_out [join {root master net source buffers loads kinds units behind span_um logical_root slack_ps \
  bare_slew_ps slew_limit_ps slew_pin bare_cap_ff cap_limit_ff cap_pin \
  strong_master strong_slew_ps strong_slew_limit_ps strong_cap_ff strong_cap_limit_ff} "\t"]
dict for {root fields} $roots {
  lassign [dict get $bare $root] slew cap
  lassign [dict get $strong $root] strong_slew strong_cap
  set strong_master [expr {[dict exists $swapped $root] ? [dict get $swapped $root] : "-"}]
  dict with fields {
    puts $roots_out [join [list $root $master $net $source $buffers $loads $kinds $units $behind \
      $span $logical $slack {*}[lrange $slew 1 3] {*}[lrange $cap 1 3] $strong_master \
      {*}[lrange $strong_slew 1 2] {*}[lrange $strong_cap 1 2]] "\t"]
  }
}
close $roots_out
puts "SLEW NETS [llength $slew_buffers] slew and load buffers in [dict size $roots] trees,\
  $left not removed; timing buffers in [dict size $timing] trees"
