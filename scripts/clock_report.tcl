set level $::env(FPC_LEVEL)
set mode $::env(FPC_MODE)
set corner $::env(FPC_CORNER)
set failures 0
set notes {}

proc result {name value limit detail} {
  global failures
  if {$limit ne "" && $value > $limit} {
    incr failures
    puts [format "CLOCK FAIL %-22s %7.1f ps over %5.1f ps %s" $name $value $limit $detail]
  } elseif {$limit ne ""} {
    puts [format "CLOCK      %-22s %7.1f ps, limit %5.1f ps %s" $name $value $limit $detail]
  } else {
    puts [format "CLOCK      %-22s %7.1f ps %s" $name $value $detail]
  }
}

# LIBRARIES AND LAYOUT
foreach lib $::env(FPC_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FPC_LEFS) {
  read_lef $lef
}
read_def $::env(FPC_DEF)

# MODE CONSTRAINTS
# The port budgets are read at the clock pins, because no figure here depends on them.
set fpc_mode $mode
read_sdc $::env(FPC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(FPC_SPEF)] && $::env(FPC_SPEF) ne ""} {
  read_spef $::env(FPC_SPEF)
  set parasitics "extracted ($::env(FPC_SPEF))"
} else {
  source $::env(FPC_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "CLOCK $level $mode $corner: $::env(FPC_DEF), parasitics $parasitics"

# Arrivals are read from the timing graph, which a first report builds.
report_worst_slack -max

# CLOCK NETWORK
# Walks from a root through every combinational cell and through each clock gate's CLK to
# GCLK arc. Register clock pins (flops, SRAMs, hardened blocks) end the walk as sinks, and
# a clock that reaches another pin of a register is listed as clock used as data. A port's net
# is found through the database, since OpenSTA gives no net of a top port.
proc root_pin {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    return [list [sta::get_port_pin_error port $port] [get_nets [$net getName]]]
  }
  set pin [get_pins $name]
  return [list $pin [get_nets -of_objects $pin]]
}

set clock_as_data {}
proc walk_clock {name} {
  lassign [root_pin $name] root root_net
  set tree [list $root]
  set sinks {}
  set nets [list $root_net]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $visited $name]} { continue }
      dict set visited $name 1
      lappend tree $load
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set outputs {}
      if {[string match ICG* $master]} {
        if {[get_property $load lib_pin_name] eq "CLK"} {
          set outputs [get_pins -of_objects $cell -filter "direction==output"]
        }
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks $load
      } elseif {[get_property $cell is_macro] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|fake|fpc_port)} $master]} {
        # An SRAM's write clock has no setup arc of its own, so OpenSTA does not
        # count it as a register clock.
        if {[get_property $load is_clock]} {
          lappend sinks $load
        } else {
          lappend ::clock_as_data [get_full_name $load]
        }
      } else {
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
      }
      foreach output $outputs {
        lappend tree $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend nets $next }
      }
    }
  }
  return [list $tree $sinks]
}

# A falling-edge register is timed from the clock's falling edge, half a period on.
proc sink_arrival {pin period} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFFL|SDFL|DLL)} $master]} {
    return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

proc spread {arrivals} {
  set sorted [lsort -real -index 1 $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set limits [dict create \
  core_insertion $::env(FPC_CORE_INSERTION_PS) \
  core_skew $::env(FPC_CORE_SKEW_PS) \
  rx_insertion $::env(FPC_RX_INSERTION_PS) \
  rx_skew $::env(FPC_RX_SKEW_PS)]

# Insertion and skew are judged at SS and FF, and the typical run only reports them.
set judged [expr {$corner in {ss ff}}]
proc limit_of {name} {
  global limits judged
  return [expr {$judged ? [dict get $limits $name] : ""}]
}

# CORE CLOCK
# Arrivals are the late ones, with the SDC's derates, measured from the core_clk pin. At the
# top a partition's core_clk pin stands for its own tree, whose spread from the partition's
# run (FPC_PARTITION_CORE, min and max in ps for this corner) is added to the pin's arrival.
set core_pin_arrival [get_property [lindex [root_pin core_clk] 0] arrival_max_rise]
set core_period [get_property [get_clocks core_clk] period]
lassign [walk_clock core_clk] core_tree core_sinks
set core_arrivals {}
set partition_pins 0
foreach sink $core_sinks {
  set cell [get_cells -of_objects $sink]
  set arrival [expr {[sink_arrival $sink $core_period] - $core_pin_arrival}]
  if {[get_property $cell ref_name] eq "fpc_port"} {
    if {![info exists ::env(FPC_PARTITION_CORE)] || [llength $::env(FPC_PARTITION_CORE)] != 2} {
      incr failures
      puts "CLOCK FAIL partition pin [get_full_name $sink] has no partition figures (FPC_PARTITION_CORE)"
      continue
    }
    lassign $::env(FPC_PARTITION_CORE) inner_min inner_max
    lappend core_arrivals [list [get_full_name $sink]+min [expr {$arrival + $inner_min}]]
    lappend core_arrivals [list [get_full_name $sink]+max [expr {$arrival + $inner_max}]]
    incr partition_pins
  } else {
    lappend core_arrivals [list [get_full_name $sink] $arrival]
  }
}
if {[llength $core_arrivals] == 0} {
  incr failures
  puts "CLOCK FAIL core_clk reaches no register"
} else {
  lassign [spread $core_arrivals] earliest latest
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  result core_clk_insertion [lindex $latest 1] [limit_of core_insertion] "at [lindex $latest 0]"
  result core_clk_skew $skew [limit_of core_skew] "from [lindex $earliest 0]"
  puts "CLOCK      core_clk sinks [llength $core_sinks] ($partition_pins partition pins), tree pins [llength $core_tree]"
  puts "FIGURE ${mode}_${corner}_core_clk_min_ps [format %.1f [lindex $earliest 1]]"
  puts "FIGURE ${mode}_${corner}_core_clk_max_ps [format %.1f [lindex $latest 1]]"
}

# RECEIVE CLOCK
# Only the partition holds the receive trees. Registers reached from the pin without passing
# the mux's OR3 are the mux's own select synchronisers, which are left out.
set rx_tree {}
if {$level eq "fpc_port"} {
  set rx_name [dict get {func100 rx_hi func50 rx_lo} $mode]
  set rx_pin_arrival [get_property [lindex [root_pin $rx_name] 0] arrival_max_rise]
  set rx_period [get_property [get_clocks $rx_name] period]
  lassign [walk_clock u_clkmux.u_or3/Y] mux_tree mux_sinks
  lassign [walk_clock $rx_name] rx_tree rx_sinks
  set behind_mux [dict create]
  foreach sink $mux_sinks {
    dict set behind_mux [get_full_name $sink] 1
  }
  set rx_arrivals {}
  set off_tree {}
  foreach sink $rx_sinks {
    if {[dict exists $behind_mux [get_full_name $sink]]} {
      lappend rx_arrivals [list [get_full_name $sink] [expr {[sink_arrival $sink $rx_period] - $rx_pin_arrival}]]
    } else {
      lappend off_tree [get_full_name $sink]
    }
  }
  if {[llength $rx_arrivals] == 0} {
    incr failures
    puts "CLOCK FAIL $rx_name reaches no register through u_clkmux.u_or3"
  } else {
    lassign [spread $rx_arrivals] earliest latest
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    result ${rx_name}_insertion [lindex $latest 1] [limit_of rx_insertion] "at [lindex $latest 0]"
    result ${rx_name}_skew $skew [limit_of rx_skew] "from [lindex $earliest 0]"
    puts "CLOCK      $rx_name sinks [llength $rx_arrivals] through the mux, [llength $off_tree] before it: [lsort $off_tree]"
    puts "FIGURE ${mode}_${corner}_${rx_name}_max_ps [format %.1f [lindex $latest 1]]"
  }
}

# CLOCK SLEW
# Every pin of the trees: ports, buffer, gate and mux pins, and the sinks' clock pins.
# The limit is the SDC's set_max_transition -clock_path, if any of the level's SDC files sets
# one. FPC_CLOCK_SLEW_PS can only tighten it.
set slew_limit ""
foreach file [lsort [glob -nocomplain [file dirname $::env(FPC_SDC)]/${level}*.sdc]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} { continue }
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} "$line " -> value]} {
      incr failures
      puts "CLOCK FAIL cannot read the clock-path slew limit in $file: $line"
      continue
    }
    set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
  }
  close $handle
}
if {$slew_limit eq ""} {
  lappend notes "the SDC sets no clock-path slew limit, so the worst clock slew is only reported, against the kit's 60 ps at typical"
}
if {[info exists ::env(FPC_CLOCK_SLEW_PS)] && $::env(FPC_CLOCK_SLEW_PS) ne ""} {
  set tighter $::env(FPC_CLOCK_SLEW_PS)
  set slew_limit [expr {$slew_limit eq "" ? $tighter : min($slew_limit, $tighter)}]
}
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [concat $core_tree $rx_tree] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
    if {$over <= 10} {
      puts [format "CLOCK FAIL slew %6.1f ps over %5.1f ps at %s" $slew $slew_limit [get_full_name $pin]]
    }
  }
}
if {$over > 0} {
  puts "CLOCK FAIL clock_slew: $over pins over $slew_limit ps"
}
set kit_note [expr {$corner eq "tt" ? [format " (kit limit 60 ps at typical: %s)" [expr {$worst_slew > 60 ? "over" : "within"}]] : ""}]
result clock_slew $worst_slew $slew_limit "at $worst_pin, [llength [concat $core_tree $rx_tree]] pins$kit_note"
puts "FIGURE ${mode}_${corner}_clock_slew_ps [format %.1f $worst_slew]"

# VERDICT
if {[llength $clock_as_data] > 0} {
  incr failures
  puts "CLOCK FAIL a clock reaches [llength [lsort -unique $clock_as_data]] register data pins: [lrange [lsort -unique $clock_as_data] 0 9]"
}
foreach note $notes {
  puts "CLOCK note: $note"
}
if {$failures > 0} {
  puts "CLOCK FAIL $level $mode $corner: $failures failed"
  exit 1
}
puts "CLOCK PASS $level $mode $corner"
