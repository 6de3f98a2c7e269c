set level $::env(FPC_LEVEL)
set mode $::env(FPC_MODE)
set corner $::env(FPC_CORNER)
set output $::env(FPC_HOLD_OUT)
set session "$level $mode $corner"
file delete $output

proc fail {text} {
  global session
  puts "HOLD SPREAD FAIL $session: $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name is missing or empty ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
  }
  puts "HOLD SPREAD input $name $::env($name)"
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
}

# LIBRARIES, NETLIST AND PARASITICS
# The same steps as the timing tables by mode and corner, which matched sign-off's worst
# slack within 1 ps.
foreach lib $libs {
  read_liberty $lib
}
foreach lef $::env(FPC_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $level
read_spef $spef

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
      puts "HOLD SPREAD no parasitics: $name"
    }
  }
}
puts "HOLD SPREAD parasitics missing on $unannotated drivers, $loaded of them with a load"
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
# Removal and clock gating checks join only a graph built after they are enabled, so the
# parasitics are read again.
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# HOLD SLACK BY ENDPOINT
# Every path group, one path an endpoint. Groups that are not named after a clock (removal
# checks, gating checks) are written too, and the join reports them apart.
set channel [open $output.part w]
puts $channel "level\tmode\tcorner\tgroup\tpin\tslack_ps"
set rows 0
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set paths [find_timing_paths -path_delay min -path_group [list $group] -group_path_count 100000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.1f" $level $mode $corner $group $pin \
                     [get_property $path slack]]
    incr rows
  }
  puts "HOLD SPREAD $session $group: [llength $paths] endpoints"
}
close $channel
if {$rows == 0} {
  fail "no hold path was found"
}
file rename -force $output.part $output
puts "HOLD SPREAD DONE $session: $rows endpoints"
