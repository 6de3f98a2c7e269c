set level $::env(FPC_LEVEL)
set mode $::env(FPC_MODE)
set corner $::env(FPC_CORNER)
set session "$level $mode $corner"

proc fail {text} {
  global session
  puts "TIMING FAIL $session: $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name is missing or empty ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
  }
  puts "TIMING input $name $::env($name)"
  return $::env($name)
}

# INPUTS
set netlist [input_file FPC_NETLIST]
set spef [input_file FPC_SPEF]
set sdc [input_file FPC_SDC]
set libs $::env(FPC_LIBS)
if {[llength $libs] == 0} {
  fail "no Liberty files given"
}
foreach lib $libs {
  if {![file isfile $lib]} {
    fail "Liberty file $lib is missing"
  }
  puts "TIMING liberty $lib"
}

# LIBRARIES, NETLIST AND PARASITICS
foreach lib $libs {
  read_liberty $lib
}
foreach lef $::env(FPC_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $level

# The SDC places port budgets at the mean clock arrival, which it reads from the extracted tree,
# so the parasitics go in before the constraints.
read_spef $spef

# Every figure is written in ps, the unit of the first library.
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time 1ps$} $units]} {
  fail "the time unit is not 1ps: [string trim $units]"
}

# A driver without parasitics counts only where its net has a load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation] != 2} {
  fail "unparsed parasitic annotation report"
}
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  # A port's net is found by its name, since OpenSTA gives no net of a port.
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed line of the annotation report: $line"
  }
  incr unannotated
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    if {[incr loaded] <= 10} {
      puts "TIMING no parasitics: $name"
    }
  }
}
puts "TIMING parasitics missing on $unannotated drivers, $loaded of them with a load"
if {$loaded > 0} {
  fail "$loaded loaded drivers have no parasitics or only in part"
}

# MODE CONSTRAINTS
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner \
                        SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ANALYSIS
# Early and late derates come from the mode's SDC. The timer adds recovery, removal and clock
# gating checks only to a graph that it builds afterwards, so the parasitics are read again.
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

with_output_to_variable setup_check {check_setup}
foreach line [lsearch -all -inline -not -exact [split $setup_check \n] ""] {
  puts "TIMING check_setup: $line"
}

# SLACK BY PATH GROUP
# One path for each endpoint in each group. OpenSTA groups register paths by capture clock, and
# keeps set_max_delay paths and recovery or removal checks in groups of their own.
proc ps {time} {
  return [format %.1f $time]
}

set rows {}
set groups_of [dict create setup {} hold {}]
foreach {check side} {setup max hold min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set violations 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr violations
      }
    }
    set endpoints [llength $paths]
    lappend rows [list $level $mode $corner $check $group [ps $worst] [ps $total] $violations $endpoints]
    dict lappend groups_of $check $group
    puts [format "TIMING %-5s %-14s worst %9s ps  tns %9s ps  %6d of %6d violating" \
            $check $group [ps $worst] [ps $total] $violations $endpoints]
  }
  if {[llength [dict get $groups_of $check]] == 0} {
    fail "no $check path was found"
  }
}

# WORST PATHS
# The file opens with what the session read and the derates that the timer holds.
set constraints_file [file rootname $::env(FPC_PATHS)].sdc
write_sdc -no_timestamp $constraints_file
set channel [open $constraints_file]
set derates [lsearch -all -inline -regexp [split [read $channel] \n] {^set_timing_derate }]
close $channel
if {[llength $derates] == 0} {
  fail "the timer holds no derate"
}

set paths_file [open $::env(FPC_PATHS) w]
puts $paths_file "INPUT netlist $netlist"
puts $paths_file "INPUT spef $spef"
puts $paths_file "INPUT sdc $sdc"
foreach lib $libs {
  puts $paths_file "INPUT liberty $lib"
}
foreach line $derates {
  puts $paths_file "DERATE $line"
}
foreach {check side} {setup max hold min} {
  foreach group [dict get $groups_of $check] {
    puts $paths_file "PATH $level $mode $corner $check $group"
    # The report goes through a file, because OpenROAD does not hand report_checks to
    # with_output_to_variable.
    set report_file [file rootname $::env(FPC_PATHS)].report
    report_checks -path_delay $side -path_group [list $group] -group_path_count 1 -format full_clock_expanded \
      -fields {fanout} -digits 1 -no_line_splits > $report_file
    set channel [open $report_file]
    set report [join [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\[WARNING }] \n]
    close $channel
    file delete $report_file
    if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
      fail "no worst $check path reported for group $group"
    }
    puts $paths_file [string trim $report]
    puts $paths_file "END PATH"
  }
}
close $paths_file

# CSV
set csv [open $::env(FPC_CSV) w]
puts $csv "level,mode,corner,check,group,worst_ps,tns_ps,violations,endpoints"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv

puts "TIMING DONE $session: [llength $rows] rows"
