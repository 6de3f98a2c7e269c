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
set rate_mode [expr {$mode in {func100 func50}}]
proc limit_of {name} {
  global limits judged
  return [expr {$judged ? [dict get $limits $name] : ""}]
}

# TREES OF THIS MODE
# In shift the top's test muxes put scan_clk on the core_clk and pclk trees and on every
# partition pin, so the top has one tree there.
set rx_name [dict get {func100 rx_hi func50 rx_lo shift scan_clk} $mode]
set ports {0 1 2 3 4 5 6 7}
set trees [dict create]
set tree_sinks [dict create]
proc add_tree {name root} {
  lassign [walk_clock $root] pins sinks
  dict set ::trees $name $pins
  dict set ::tree_sinks $name $sinks
}
if {$level eq "fpc_port"} {
  add_tree core_clk core_clk
  add_tree $rx_name $rx_name
} elseif {$mode eq "shift"} {
  add_tree scan_clk scan_clk
} else {
  add_tree core_clk core_clk
  add_tree pclk pclk
  foreach port $ports {
    add_tree ${rx_name}_$port ${rx_name}_$port
  }
}

# CORE CLOCK
# Arrivals are the late ones, with the SDC's derates, measured from the core_clk pin. At the
# top a partition's core_clk pin stands for its own tree, whose spread from the partition's
# run (FPC_PARTITION_CORE, min and max in ps for this corner) is added to the pin's arrival.
# Shift has no insertion or skew target, so only its slew is read.
if {$rate_mode} {
  set core_pin_arrival [get_property [lindex [root_pin core_clk] 0] arrival_max_rise]
  set core_period [get_property [get_clocks core_clk] period]
  set core_tree [dict get $trees core_clk]
  set core_sinks [dict get $tree_sinks core_clk]
  set inner_core {}
  if {[info exists ::env(FPC_PARTITION_CORE)]} {
    set inner_core $::env(FPC_PARTITION_CORE)
  }
  set core_arrivals {}
  set own_arrivals {}
  set partition_pins {}
  foreach sink $core_sinks {
    set cell [get_cells -of_objects $sink]
    set arrival [expr {[sink_arrival $sink $core_period] - $core_pin_arrival}]
    if {[get_property $cell ref_name] eq "fpc_port"} {
      if {[llength $inner_core] != 2} {
        incr failures
        puts "CLOCK FAIL partition pin [get_full_name $sink] has no partition figures (FPC_PARTITION_CORE)"
        continue
      }
      lassign $inner_core inner_min inner_max
      lappend core_arrivals [list [get_full_name $sink]+min [expr {$arrival + $inner_min}]]
      lappend core_arrivals [list [get_full_name $sink]+max [expr {$arrival + $inner_max}]]
      lappend partition_pins [list [get_full_name $cell] $arrival]
    } else {
      lappend core_arrivals [list [get_full_name $sink] $arrival]
      lappend own_arrivals [list [get_full_name $sink] $arrival]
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
    puts "CLOCK      core_clk sinks [llength $core_sinks] ([llength $partition_pins] partition pins), tree pins [llength $core_tree]"
    puts "FIGURE ${mode}_${corner}_core_clk_min_ps [format %.1f [lindex $earliest 1]]"
    puts "FIGURE ${mode}_${corner}_core_clk_max_ps [format %.1f [lindex $latest 1]]"
    puts "FIGURE ${mode}_${corner}_core_clk_skew_ps [format %.1f $skew]"
  }

  # Each partition against the top's own registers
  if {[llength $partition_pins] > 0 && [llength $own_arrivals] == 0} {
    incr failures
    puts "CLOCK FAIL core_clk reaches no register of the top's own"
  } elseif {[llength $partition_pins] > 0} {
    lassign [spread $own_arrivals] own_first own_last
    set own_min [lindex $own_first 1]
    set own_max [lindex $own_last 1]
    puts [format "CLOCK      core_clk at the top's own registers %.1f to %.1f ps, %d sinks" $own_min $own_max [llength $own_arrivals]]
    puts "FIGURE ${mode}_${corner}_core_clk_own_min_ps [format %.1f $own_min]"
    puts "FIGURE ${mode}_${corner}_core_clk_own_max_ps [format %.1f $own_max]"
    puts "FIGURE ${mode}_${corner}_core_clk_inner_min_ps [format %.1f $inner_min]"
    puts "FIGURE ${mode}_${corner}_core_clk_inner_max_ps [format %.1f $inner_max]"
    foreach entry [lsort -dictionary -index 0 $partition_pins] {
      lassign $entry instance pin_arrival
      set total_min [expr {$pin_arrival + $inner_min}]
      set total_max [expr {$pin_arrival + $inner_max}]
      set instance_skew [expr {max($total_max, $own_max) - min($total_min, $own_min)}]
      puts [format "CLOCK      core_clk at %s/core_clk %.1f ps, total %.1f to %.1f ps, skew with the top's own registers %.1f ps" \
        $instance $pin_arrival $total_min $total_max $instance_skew]
      puts "FIGURE ${mode}_${corner}_core_clk_${instance}_pin_ps [format %.1f $pin_arrival]"
      puts "FIGURE ${mode}_${corner}_core_clk_${instance}_min_ps [format %.1f $total_min]"
      puts "FIGURE ${mode}_${corner}_core_clk_${instance}_max_ps [format %.1f $total_max]"
      puts "FIGURE ${mode}_${corner}_core_clk_${instance}_skew_ps [format %.1f $instance_skew]"
    }
  }
}

# RECEIVE CLOCK IN THE PARTITION
# Registers reached from the pin without passing the mux's OR3 are the mux's own select
# synchronisers, which are left out.
if {$rate_mode && $level eq "fpc_port"} {
  set rx_pin_arrival [get_property [lindex [root_pin $rx_name] 0] arrival_max_rise]
  set rx_period [get_property [get_clocks $rx_name] period]
  lassign [walk_clock u_clkmux.u_or3/Y] mux_tree mux_sinks
  set behind_mux [dict create]
  foreach sink $mux_sinks {
    dict set behind_mux [get_full_name $sink] 1
  }
  set rx_arrivals {}
  set off_tree {}
  foreach sink [dict get $tree_sinks $rx_name] {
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
    puts "FIGURE ${mode}_${corner}_${rx_name}_min_ps [format %.1f [lindex $earliest 1]]"
    puts "FIGURE ${mode}_${corner}_${rx_name}_max_ps [format %.1f [lindex $latest 1]]"
    puts "FIGURE ${mode}_${corner}_${rx_name}_skew_ps [format %.1f $skew]"
  }
}

# RECEIVE CLOCK AT THE TOP
# Each port's clock runs from its top port to the partition pin, and the partition's own
# insertion behind the pin (FPC_PARTITION_RX, min and max in ps) is added. The eight receive
# clocks are asynchronous to each other, so their spread is reported and not judged.
if {$rate_mode && $level eq "fpc_top"} {
  set inner_rx {}
  if {[info exists ::env(FPC_PARTITION_RX)]} {
    set inner_rx $::env(FPC_PARTITION_RX)
  }
  if {[llength $inner_rx] != 2} {
    incr failures
    puts "CLOCK FAIL the ports' $rx_name insertion has no partition figures (FPC_PARTITION_RX)"
  } else {
    lassign $inner_rx inner_min inner_max
    puts "FIGURE ${mode}_${corner}_${rx_name}_inner_min_ps [format %.1f $inner_min]"
    puts "FIGURE ${mode}_${corner}_${rx_name}_inner_max_ps [format %.1f $inner_max]"
    set port_totals {}
    foreach port $ports {
      set root ${rx_name}_$port
      set expected u_port$port/$rx_name
      set sinks [lmap sink [dict get $tree_sinks $root] {get_full_name $sink}]
      if {$sinks ne [list $expected]} {
        incr failures
        puts "CLOCK FAIL $root reaches [llength $sinks] clock pins instead of $expected alone: [lrange $sinks 0 9]"
        continue
      }
      set pin_arrival [expr {[get_property [get_pins $expected] arrival_max_rise] \
        - [get_property [lindex [root_pin $root] 0] arrival_max_rise]}]
      set total_min [expr {$pin_arrival + $inner_min}]
      set total_max [expr {$pin_arrival + $inner_max}]
      lappend port_totals [list u_port$port $total_max]
      puts [format "CLOCK      %s at %s %.1f ps, total %.1f to %.1f ps" $root $expected $pin_arrival $total_min $total_max]
      puts "FIGURE ${mode}_${corner}_${rx_name}_u_port${port}_pin_ps [format %.1f $pin_arrival]"
      puts "FIGURE ${mode}_${corner}_${rx_name}_u_port${port}_min_ps [format %.1f $total_min]"
      puts "FIGURE ${mode}_${corner}_${rx_name}_u_port${port}_max_ps [format %.1f $total_max]"
    }
    if {[llength $port_totals] > 0} {
      lassign [spread $port_totals] earliest latest
      set port_spread [expr {[lindex $latest 1] - [lindex $earliest 1]}]
      puts [format "CLOCK      %s total insertion %.1f ps at %s, spread across ports %.1f ps from %s" \
        $rx_name [lindex $latest 1] [lindex $latest 0] $port_spread [lindex $earliest 0]]
      puts "FIGURE ${mode}_${corner}_${rx_name}_max_ps [format %.1f [lindex $latest 1]]"
      puts "FIGURE ${mode}_${corner}_${rx_name}_port_spread_ps [format %.1f $port_spread]"
    }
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
  lappend notes "the SDC sets no clock-path slew limit, so every pin's slew is only reported, against the kit's 60 ps at typical, which sign-off judges at register clock pins"
}
if {[info exists ::env(FPC_CLOCK_SLEW_PS)] && $::env(FPC_CLOCK_SLEW_PS) ne ""} {
  set tighter $::env(FPC_CLOCK_SLEW_PS)
  set slew_limit [expr {$slew_limit eq "" ? $tighter : min($slew_limit, $tighter)}]
}
set reference [expr {$slew_limit eq "" ? 60.0 : $slew_limit}]

# Every pin's slew goes to FPC_SLEW_CSV, which the clock tables read.
if {![info exists ::env(FPC_SLEW_CSV)] || $::env(FPC_SLEW_CSV) eq ""} {
  puts "CLOCK FAIL $level $mode $corner: no slew file named (FPC_SLEW_CSV)"
  exit 1
}
set csv [open $::env(FPC_SLEW_CSV) w]
puts $csv "level,mode,corner,tree,pin,slew_ps"
set worst_slew 0.0
set worst_pin ""
set over 0
set pin_count 0
dict for {tree pins} $trees {
  set seen [dict create]
  set tree_worst 0.0
  set tree_worst_pin ""
  set tree_over 0
  set sinks_over 0
  set sink_names [dict create]
  foreach sink [dict get $tree_sinks $tree] {
    dict set sink_names [get_full_name $sink] 1
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      incr failures
      puts "CLOCK FAIL no slew at $name on $tree"
      continue
    }
    set field [expr {[string match {*[,"]*} $name] ? "\"[string map {\" \"\"} $name]\"" : $name}]
    puts $csv [format "%s,%s,%s,%s,%s,%.2f" $level $mode $corner $tree $field $slew]
    if {$slew > $tree_worst} {
      set tree_worst $slew
      set tree_worst_pin $name
    }
    if {$slew > $reference} {
      incr tree_over
      if {[dict exists $sink_names $name]} { incr sinks_over }
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        puts [format "CLOCK FAIL slew %6.1f ps over %5.1f ps at %s" $slew $slew_limit $name]
      }
    }
  }
  set tree_pins [dict size $seen]
  incr pin_count $tree_pins
  if {$tree_worst > $worst_slew} {
    set worst_slew $tree_worst
    set worst_pin $tree_worst_pin
  }
  puts [format "CLOCK      slew of %s: %d pins, worst %.1f ps at %s, %d over %.0f ps, %d of them sinks" \
    $tree $tree_pins $tree_worst $tree_worst_pin $tree_over $reference $sinks_over]
  puts "FIGURE ${mode}_${corner}_${tree}_slew_pins $tree_pins"
  puts "FIGURE ${mode}_${corner}_${tree}_slew_ps [format %.1f $tree_worst]"
}
close $csv
if {$over > 0} {
  puts "CLOCK FAIL clock_slew: $over pins over $slew_limit ps"
}
set kit_note [expr {$corner eq "tt" ? [format " (kit limit 60 ps at typical: %s)" [expr {$worst_slew > 60 ? "over" : "within"}]] : ""}]
result clock_slew $worst_slew $slew_limit "at $worst_pin, $pin_count pins$kit_note"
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
