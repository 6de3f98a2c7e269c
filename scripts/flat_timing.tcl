set mode $::env(FPC_MODE)
set corner $::env(FPC_CORNER)
set view [expr {[info exists ::env(FPC_PORT_VIEW)] && $::env(FPC_PORT_VIEW) ne ""}]
set run [expr {$view ? "view" : "flat"}]
set failures 0

proc fail {text} {
  global failures run mode corner
  incr failures
  puts "FLAT FAIL $run $mode $corner: $text"
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name is missing or empty ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
    exit 1
  }
  puts "FLAT $name $::env($name)"
  return $::env($name)
}

# INPUTS
set top_netlist [input_file FPC_TOP_NETLIST]
set top_spef [input_file FPC_TOP_SPEF]
if {$view} {
  set port_view [input_file FPC_PORT_VIEW]
} else {
  set port_netlist [input_file FPC_PORT_NETLIST]
  set port_spef [input_file FPC_PORT_SPEF]
}
set unannotated_limit $::env(FPC_UNANNOTATED_MAX)

# LIBRARIES AND NETLISTS
foreach lib $::env(FPC_LIBS) {
  read_liberty $lib
}
if {$view} {
  read_liberty $port_view
}
read_verilog $top_netlist
if {!$view} {
  read_verilog $port_netlist
}
link_design fpc_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fpc_port" *] { get_full_name $cell }]]
if {[llength $partitions] != 8} {
  fail "found [llength $partitions] fpc_port instances, not eight"
  exit 1
}

# PARASITICS
# The partition's SPEF is read once for each instance, under its path.
read_spef $top_spef
if {!$view} {
  foreach instance $partitions {
    if {[catch {read_spef -path $instance $port_spef} message]} {
      fail "$instance: read_spef failed: $message"
    }
  }
}

# A driver whose net has no load is left out of the SPEF and does not count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create top 0]
foreach instance $partitions {
  dict set unannotated $instance 0
}
set examples {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {$pin eq ""} {
    fail "unparsed line of the annotation report: $line"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  set owner top
  regexp {^(u_port\d+)/} [get_full_name $pin] -> owner
  dict incr unannotated $owner
  if {[llength $examples] < 5} {
    lappend examples [get_full_name $pin]
  }
}
set total [tcl::mathop::+ {*}[dict values $unannotated]]
puts "FIGURE ${run}_${mode}_${corner}_unannotated_loaded_drivers $total"
if {$total > $unannotated_limit} {
  fail "$total loaded drivers without parasitics, over $unannotated_limit (first: [join $examples {, }])"
}
if {!$view} {
  foreach instance $partitions {
    if {[dict get $unannotated $instance] > $unannotated_limit} {
      fail "$instance was not annotated: [dict get $unannotated $instance] loaded drivers without parasitics"
    }
  }
}

# MODE CONSTRAINTS
# Read as sign-off reads them, with the clock tree built, so that the port budgets take their
# reference pins from the registers that this netlist has.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Flat, no path ends at a partition pin, so an exception that the top's mode file puts -from or
# -to partition pins would match nothing. Each such list is passed on as -through instead.
proc partition_pins {objects} {
  global partitions
  foreach object $objects {
    if {[catch {get_full_name $object} name] || ![regexp {^(u_port\d+)/[^/]+$} $name -> instance] || $instance ni $partitions} {
      return 0
    }
  }
  return [expr {[llength $objects] > 0}]
}
proc through_partition_pins {command args} {
  set rewritten {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-from -to} && [partition_pins [lindex $args $index+1]]} {
      set word -through
    }
    lappend rewritten $word
  }
  flat_sdc_$command {*}$rewritten
}
if {!$view} {
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command flat_sdc_$command
    interp alias {} $command {} through_partition_pins $command
  }
}
source $::env(FPC_SDC)
set_propagated_clock [all_clocks]

# PARTITION INTERNALS
# The top's mode file stops idle clocks at the partitions' clock pins, as their view needs.
# Flat, each partition takes its own mode file's case analysis on the clock mux instead, and
# the crossings inside it get the partition's own bounds.
if {!$view} {
  set port_cases {}
  set mode_file [open $::env(FPC_PORT_SDC)]
  foreach line [split [read $mode_file] \n] {
    if {![string match set_case_analysis* $line]} {
      continue
    }
    if {[regexp {^set_case_analysis ([01]) \[get_pins ([^] ]+)\]$} $line -> value pin]} {
      lappend port_cases $pin $value
    } elseif {![regexp {^set_case_analysis [01] \[get_ports [^] ]+\]$} $line]} {
      fail "unparsed line in $::env(FPC_PORT_SDC): $line"
    }
  }
  close $mode_file
  if {[llength $port_cases] == 0} {
    fail "no case analysis on a pin in $::env(FPC_PORT_SDC)"
  }

  set receive_clock [dict get {func100 rx_hi func50 rx_lo shift {}} $mode]
  foreach instance $partitions {
    regexp {(\d+)$} $instance -> port
    foreach pin {rx_hi rx_lo scan_clk} {
      unset_case_analysis [get_pins $instance/$pin]
    }
    foreach {pin value} $port_cases {
      set_case_analysis $value [get_pins $instance/$pin]
    }

    # In shift the top bounds no configuration pin, because its registers and the partition's
    # run on scan_clk. The clock mux's select synchronisers stay on the receive clocks, so the
    # whole crossing takes the functional modes' bound of one rx_hi period.
    if {$mode eq "shift"} {
      set configuration [get_pins "$instance/cfg_en $instance/cfg_rate $instance/cfg_port_reset"]
      set select_clocks [get_clocks "rx_hi_$port rx_lo_$port"]
      set_max_delay -ignore_clock_latency -through $configuration -to $select_clocks 1280
      set_false_path -hold -through $configuration -to $select_clocks
    }

    # The partition's own crossings between its receive tree and core_clk. In shift both trees
    # carry scan_clk, so those paths are timed as one clock.
    if {$receive_clock ne ""} {
      set live [get_clocks ${receive_clock}_$port]
      set_max_delay -ignore_clock_latency -from $live -to [get_clocks core_clk] 740.7
      set_false_path -hold -from $live -to [get_clocks core_clk]
      set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $live 740.7
      set_false_path -hold -from [get_clocks core_clk] -to $live
    }
    set high [get_clocks rx_hi_$port]
    set low [get_clocks rx_lo_$port]
    set_max_delay -ignore_clock_latency -from $low -to $high 1280
    set_max_delay -ignore_clock_latency -from $high -to $low 1280
    set_false_path -hold -from $low -to $high
    set_false_path -hold -from $high -to $low
  }
}

# CONSTRAINT CHECK
with_output_to_variable setup_check {check_setup}
set setup_lines [lsearch -all -inline -not -exact [split $setup_check \n] ""]
puts "FIGURE ${run}_${mode}_${corner}_check_setup_lines [llength $setup_lines]"
foreach line [lrange $setup_lines 0 9] {
  puts "FLAT check_setup: $line"
}

# REPORT ROWS
set rows {}
proc ps {time} {
  return [format %.1f $time]
}
proc row {args} {
  global rows
  lappend rows $args
}
proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return ""
  }
  return [get_full_name $object]
}
proc end_clock {path} {
  set clock [name_of [get_property $path endpoint_clock]]
  return [expr {$clock eq "" ? "unclocked" : $clock}]
}
proc side_name {check} {
  return [dict get {max setup min hold} $check]
}

# WORST SLACK BY CLOCK
# One path for each path group, named by its capturing clock.
foreach check {max min} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set clock [end_clock $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slack [name_of [get_property $path startpoint]] [name_of [get_property $path endpoint]]]
    }
  }
  if {[dict size $worst] == 0} {
    fail "no [side_name $check] path was found"
  }
  dict for {clock found} $worst {
    lassign $found slack start end
    row clock [side_name $check] $clock [ps $slack] $start $end
    puts [format "FLAT %-5s %-12s %8s ps  %s -> %s" [side_name $check] $clock [ps $slack] $start $end]
    if {$slack < 0} {
      fail "[side_name $check] slack [ps $slack] ps on $clock ($start -> $end)"
    }
  }
}

# PATHS ACROSS THE PARTITION BOUNDARY
# Each path is keyed by the partition pin that it crosses, so that the flat run and the run on
# the partition's Liberty view can be compared pin by pin. In the view that pin is a point of the
# path. Flat, it is found on the top's net next to the partition, at the last point outside it
# before an inbound path enters and the first point outside it after an outbound path leaves.
proc boundary_pin {points instance direction} {
  global view
  set pins [lmap point $points { $point pin }]
  set inside [lsearch -all [lmap pin $pins { string match $instance/* [get_full_name $pin] }] 1]
  if {[llength $inside] == 0} {
    return ""
  }
  if {$view} {
    return [get_full_name [lindex $pins [lindex $inside [expr {$direction eq "in" ? 0 : "end"}]]]]
  }
  set outside [expr {$direction eq "in" ? [lindex $inside 0] - 1 : [lindex $inside end] + 1}]
  if {$outside < 0 || $outside >= [llength $pins]} {
    return ""
  }
  set net [get_nets -quiet -of_objects [lindex $pins $outside]]
  if {$net eq ""} {
    return ""
  }
  set found [lsearch -all -inline -regexp [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }] "^$instance/\[^/\]+\$"]
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Clock pins are left out, because in the view every outbound path starts at one.
set boundary_rows [dict create]
foreach direction {in out} {
  set pins {}
  foreach pin [get_pins -filter "direction == [dict get {in input out output} $direction]" [lmap instance $partitions { string cat $instance/* }]] {
    if {[lindex [split [get_full_name $pin] /] end] ni {core_clk rx_hi rx_lo scan_clk}} {
      lappend pins $pin
    }
  }
  foreach check {max min} {
    set found 0
    set missed 0
    foreach path [find_timing_paths -path_delay $check -through $pins -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      incr found
      set instance ""
      set points [get_property $path points]
      foreach point $points {
        if {[regexp {^(u_port\d+)/} [get_full_name [$point pin]] -> instance]} {
          break
        }
      }
      set pin [expr {$instance eq "" ? "" : [boundary_pin $points $instance $direction]}]
      if {$pin eq ""} {
        if {[incr missed] == 1} {
          set missed_path "[name_of [get_property $path startpoint]] -> [name_of [get_property $path endpoint]]"
        }
        continue
      }
      set slack [get_property $path slack]
      set key [list [side_name $check] $direction $pin]
      if {![dict exists $boundary_rows $key] || $slack < [lindex [dict get $boundary_rows $key] 0]} {
        dict set boundary_rows $key [list $slack [end_clock $path] [name_of [get_property $path startpoint]] [name_of [get_property $path endpoint]]]
      }
    }
    puts "FIGURE ${run}_${mode}_${corner}_boundary_[side_name $check]_${direction}_paths $found"
    if {$found == 0} {
      fail "no [side_name $check] path crosses the partition pins ($direction)"
    }
    if {$missed > 0} {
      fail "$missed [side_name $check] paths ($direction) could not be placed on a partition pin, such as $missed_path"
    }
  }
}

# FLAT AGAINST THE VIEW
# The flat run reads the view run's rows of the same mode and corner and adds the difference.
set view_slack [dict create]
if {!$view && [info exists ::env(FPC_VIEW_CSV)] && $::env(FPC_VIEW_CSV) ne ""} {
  if {![file isfile $::env(FPC_VIEW_CSV)]} {
    fail "no view rows in $::env(FPC_VIEW_CSV)"
  } else {
    set view_file [open $::env(FPC_VIEW_CSV)]
    foreach line [lrange [split [read $view_file] \n] 1 end] {
      set fields [split $line ,]
      if {[lindex $fields 3] eq "boundary"} {
        dict set view_slack [lrange $fields 4 6] [list [lindex $fields 8] [lindex $fields 11] [lindex $fields 12]]
      }
    }
    close $view_file
    if {[dict size $view_slack] == 0} {
      fail "no boundary rows in $::env(FPC_VIEW_CSV)"
    }
  }
}

# A pin is compared only where both worst paths run between the same top register or port,
# since each run keeps one path for each endpoint and may credit a shared endpoint to another pin.
set differences {}
set compared 0
set unmatched 0
dict for {key found} $boundary_rows {
  lassign $found slack clock start end
  set other ""
  set difference ""
  if {[dict exists $view_slack $key]} {
    lassign [dict get $view_slack $key] other view_start view_end
    if {[lindex $key 1] eq "in" ? $start eq $view_start : $end eq $view_end} {
      incr compared
      set difference [format %.1f [expr {[ps $slack] - $other}]]
      lappend differences [list $difference {*}$key $clock [ps $slack] $other $start $end]
    } else {
      incr unmatched
    }
  }
  row boundary {*}$key $clock [ps $slack] $other $difference $start $end
}
if {!$view} {
  puts "FIGURE ${run}_${mode}_${corner}_pins_compared $compared"
  puts "FIGURE ${run}_${mode}_${corner}_pins_on_other_paths $unmatched"
  if {[dict size $view_slack] > 0 && $compared == 0} {
    fail "no partition pin could be compared with the view"
  }
}

# Worst boundary paths, and the pins where flat timing and the view differ most.
foreach check {setup hold} {
  foreach direction {in out} {
    set listed {}
    foreach row $rows {
      if {[lindex $row 0] eq "boundary" && [lindex $row 1] eq $check && [lindex $row 2] eq $direction} {
        lappend listed $row
      }
    }
    foreach row [lrange [lsort -real -index 5 $listed] 0 4] {
      lassign $row section check direction pin clock slack other difference start end
      puts [format "FLAT worst %-5s %-3s %8s ps  %s (%s -> %s)" $check $direction $slack $pin $start $end]
    }
  }
}
foreach entry [lrange [lsort -real -decreasing -command {apply {{a b} { expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)} }}} -index 0 $differences] 0 9] {
  lassign $entry difference check direction pin clock slack other
  puts [format "FLAT difference %-5s %-3s %8s ps  %s flat %s ps, view %s ps" $check $direction $difference $pin $slack $other]
}

# CSV
set csv [open $::env(FPC_CSV) w]
puts $csv "run,mode,corner,section,check,direction,pin,clock,slack_ps,view_slack_ps,difference_ps,startpoint,endpoint"
foreach row $rows {
  if {[lindex $row 0] eq "clock"} {
    lassign $row section check clock slack start end
    puts $csv [join [list $run $mode $corner $section $check "" "" $clock $slack "" "" $start $end] ,]
  } else {
    lassign $row section check direction pin clock slack other difference start end
    puts $csv [join [list $run $mode $corner $section $check $direction $pin $clock $slack $other $difference $start $end] ,]
  }
}
close $csv

if {$failures > 0} {
  puts "FLAT FAIL $run $mode $corner: $failures failures"
  exit 1
}
puts "FLAT PASS $run $mode $corner"
