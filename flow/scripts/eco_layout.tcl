source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(FPC_ECO_REPORT) w]
set start_ms [clock milliseconds]
global_route -start_incremental
proc elapsed {} { return "[expr {([clock milliseconds] - $::start_ms) / 1000.0}] s" }

# START CELLS
# Every cell of the routed partition keeps its place; only new cells are placed.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}


# EDITS
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 200 "ECO: no net $name" }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 201 "ECO: no instance $name" }
  return $inst
}
proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 202 "ECO: no master $master_name" }
  lappend ::new_cells [odb::dbInst_create $::block $master $name]
}
# A new register takes the scan twin of its synthesised flop, as the floorplan's swap does. The
# patch names the cell that roots its clock in the patched synthesis, and the clock gates
# before it there; only ungated registers are taken.
proc eco_register {name master_name root gates} {
  if {[llength $gates]} {
    utl::error FLW 209 "ECO: register $name is behind the clock gates $gates, which this stage does not place"
  }
  dict set ::register_roots $name $root
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    utl::error FLW 203 "ECO: register $name ($master_name) has no scan twin"
  }
  set master [$::db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set flop [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $flop
  lappend ::new_registers $flop
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 204 "ECO: no pin $pin on $inst_name" }
  $iterm connect [find_net $net_name]
  dict set ::touched_nets $net_name 1
}
proc eco_reconnect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} { lappend ::loose [$old getName] }
  $iterm connect [find_net $net_name]
  dict set ::touched_nets $net_name 1
}
set new_cells {}
set new_registers {}
set register_roots {}
set loose {}
set touched_nets {}
source $::env(FPC_ECO_EDITS)
puts $report "edits: [llength $new_cells] new cells, [llength $new_registers] of them registers, [llength $loose] register inputs moved ([elapsed])"

# REPLACED CONES
# A net that lost its last load goes, with the cell that drove it, back through the old cone.
# Registers, clock cells, macros and port buffers never go.
set removed {}
while {[llength $loose]} {
  set name [lindex $loose 0]
  set loose [lrange $loose 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} { continue }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads} { continue }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
        || [regexp {^(ICG|DFF|SDF|DLL|DHL)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} { lappend loose [$input getName] }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched_nets $name
  odb::dbNet_destroy $net
}
puts $report "replaced cones: [llength $removed] cells removed ([elapsed])"
foreach cell $removed { puts $report "  removed [join $cell { }]" }

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects to; cells that reach
# only new cells follow in later rounds. The detailed placer then legalises them with every
# start cell locked, in sites freed of fill.
proc neighbours_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} { continue }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
  set next {}
  set placed_now {}
  foreach inst $waiting {
    set point [neighbours_mean $inst]
    if {$point eq {}} { lappend next $inst; continue }
    lappend placed_now $inst $point
  }
  foreach {inst point} $placed_now {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
if {[llength $waiting]} { utl::error FLW 205 "ECO: [llength $waiting] new cells reach no placed cell" }

remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
puts $report "placed: [llength $new_cells] new cells ([elapsed])"
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb

# CLOCK, SCAN ENABLE AND CHAIN
# Each new register takes the clock leaf and the scan enable net of the nearest register on the
# same tree with no clock gate before it, and joins the chain just ahead of that register.
proc clock_path {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return [list NULL $gated] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return [list NULL $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { set gated 1 }
    if {![regexp {^(BUF|CKINV|INV|HB|ICG)} $master]} { return [list [$inst getName] $gated] }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [list NULL $gated]
}

set chains {}
set chain_file $::env(RESULTS_DIR)/$::env(FPC_SCAN_CHAIN_FILE)
set handle [open $chain_file]
set chain_header [gets $handle]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] chain position name cell kind
  dict lappend chains $chain [list $name $cell $kind]
}
close $handle

set root_of_new {}
foreach flop $new_registers {
  lassign [$flop getLocation] x y
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $new_registers} { continue }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance ne {} && $distance >= $best_distance} { continue }
    lassign [clock_path [$inst findITerm CLK]] root gated
    if {$root ne [dict get $register_roots [$flop getName]] || $gated} { continue }
    set best $inst
    set best_distance $distance
  }
  set wanted_root [dict get $register_roots [$flop getName]]
  if {$best eq {}} { utl::error FLW 206 "ECO: no ungated register of $wanted_root for [$flop getName]" }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  dict set touched_nets [$leaf getName] 1
  dict set touched_nets [[[$best findITerm SE] getNet] getName] 1
  lassign [clock_path [$flop findITerm CLK]] root gated
  if {$root ne $wanted_root || $gated} { utl::error FLW 207 "ECO: [$flop getName] is not on an ungated leaf of $wanted_root" }

  # Ahead of the nearest register in its chain
  set si [$best findITerm SI]
  set chain_net [$si getNet]
  $si disconnect
  [$flop findITerm SI] connect $chain_net
  set output [[$flop findITerm QN] getNet]
  $si connect $output
  dict set touched_nets [$chain_net getName] 1
  dict set touched_nets [$output getName] 1
  set found 0
  dict for {chain members} $chains {
    set index [lsearch -index 0 -exact $members [$best getName]]
    if {$index < 0} { continue }
    dict set chains $chain [linsert $members $index [list [$flop getName] [[$flop getMaster] getName] rise]]
    set found 1
    puts $report "register [$flop getName]: leaf [$leaf getName] of [$best getName] at [expr {$best_distance / 1000.0}] um, chain $chain ahead of it"
    break
  }
  if {!$found} { utl::error FLW 208 "ECO: [$best getName] is on no chain" }
}
set handle [open $chain_file w]
puts $handle $chain_header
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member name cell kind
    if {$kind eq "lockup"} {
      puts $handle "$chain - $name $cell $kind"
    } else {
      puts $handle "$chain $position $name $cell $kind"
      incr position
    }
  }
  puts $report "chain $chain: $position flops"
}
close $handle

# FILL AND ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
filler_placement $::env(FILL_CELLS)
check_placement
set rerouted 0
dict for {name value} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts $report "nets rerouted: $rerouted ([elapsed])"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/eco_3_grt.odb
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
puts $report "routed ([elapsed])"
orfs_write_db $::env(RESULTS_DIR)/eco_4_route.odb

# SETUP REPAIR
# Only the new cells may change; every start cell is held. Changed cells are placed with the
# start cells locked, and the nets around them routed again.
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
if {[info exists ::env(FPC_TOOL_EXTRACT_TCL)]} {
  source $::env(FPC_TOOL_EXTRACT_TCL)
}
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::fpc_extract_options]} {
  extract_parasitics {*}$::fpc_extract_options -ext_model_file $::env(RCX_RULES)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set_propagated_clock [all_clocks]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { lappend held [$inst getName] }
}
set_dont_touch [get_cells $held]
report_worst_slack -max
global_route -start_incremental
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -setup -setup_margin $::env(FPC_ECO_SETUP_MARGIN) -skip_gate_cloning
unset_dont_touch [get_cells $held]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
set repaired_nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} { continue }
  if {[string match FILLER* [[$inst getMaster] getName]]} { continue }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set repaired_nets [$net getName] 1 }
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
dict for {name value} $repaired_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1
puts $report "setup repair: $changed cells new or changed, [dict size $repaired_nets] nets routed again ([elapsed])"
orfs_write_db $::env(RESULTS_DIR)/eco_5_repair.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close $report
