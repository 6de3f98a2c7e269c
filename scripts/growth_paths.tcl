# HOLD AND TIMING BUFFERS AGAINST THE PATHS THAT THEY SERVE
# Reads a finished level with the flow's libraries, corners and SDC, and the flow's own SPEF
# of the routed wires. For each chain of hold buffers it takes the pin that the chain feeds
# (SI, D, other), and that pin's worst hold path at each corner: the corner with the smaller
# slack, and the capturing clock of that path (scan_clk: shift, any other: func), tell which
# hold the chain repairs. For each timing buffer of timed global placement (rebuffer*) it
# takes the worst setup slack through its output at the slow corner.
# make LEVEL-run SCRIPT=scripts/growth_paths.tcl FPC_GROWTH_OUT=file [FPC_GROWTH_STAGE=5_1_grt]
# A stage before the final one is timed on its global routes.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(FPC_GROWTH_STAGE)] ? $::env(FPC_GROWTH_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    utl::error FLW 90 "$spef is missing"
  }
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]
set out [open $::env(FPC_GROWTH_OUT) w]

# HOLD CHAINS: the first cell of each chain is a hold buffer driven by something else.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set chains 0
set buffers 0
puts $out "kind\tname\tcells\tpin\tcorner\tclock\tslack_ps\tend"
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} { continue }
  incr buffers
  set driver_is_hold 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match hold* [[$other getInst] getName]]} {
          set driver_is_hold 1
        }
      }
    }
  }
  if {$driver_is_hold} { continue }
  incr chains
  # Walk the chain down to its loads.
  set frontier [list $inst]
  set cells 0
  set ends {}
  while {[llength $frontier]} {
    set cell [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    incr cells
    set net [output_net $cell]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend frontier $load
      } else {
        lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach end $ends {
    set pin_name [lindex [split $end /] end]
    set kind [expr {$pin_name eq "SI" ? "SI" : ($pin_name eq "D" ? "D" : "other")}]
    set best ""
    foreach corner {slow fast} {
      # A chain into a gate is judged by the worst hold path through that gate's pin.
      set paths [find_timing_paths -path_delay min -to [get_pins $end] -corner $corner -group_path_count 1]
      if {![llength $paths]} {
        set paths [find_timing_paths -path_delay min -through [get_pins $end] -corner $corner -group_path_count 1]
      }
      foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
          set clock [get_property [get_property $path endpoint_clock] name]
          set best [list $slack $corner $clock]
        }
      }
    }
    if {$best eq ""} { set best {none none none} }
    lassign $best slack corner clock
    set slack_ps [expr {[string is double -strict $slack] ? [format %.1f $slack] : "none"}]
    puts $out "hold\t[$inst getName]\t$cells\t$kind\t$corner\t$clock\t$slack_ps\t$end"
  }
}

# TIMING BUFFERS
set timing 0
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} { continue }
  incr timing
  set pin [get_pins [$inst getName]/Y]
  set paths [find_timing_paths -path_delay max -through $pin -corner slow -group_path_count 1]
  set slack none
  foreach path $paths {
    set slack [format %.1f [get_property $path slack]]
  }
  puts $out "timing\t[$inst getName]\t1\tY\tslow\t-\t$slack\t[$inst getName]/Y"
}
close $out
puts "GROWTH PATHS hold buffers $buffers in $chains chains, timing buffers $timing"
