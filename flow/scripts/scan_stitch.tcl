set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a pin's net back through buffers, inverters and clock gates to its source.
# Returns the source (a port or instance name) and the number of inversions on the way.
proc trace_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list {} $inversions] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return [list {} $inversions] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    switch -glob -- $master_name {
      BUF* - HB* { set net [[$inst findITerm A] getNet] }
      INV* - CKINV* { set net [[$inst findITerm A] getNet]; incr inversions }
      ICG* { set net [[$inst findITerm CLK] getNet] }
      default { return [list [$inst getName] $inversions] }
    }
  }
  return [list {} $inversions]
}

# SCAN FLOPS BY CLOCK TREE
set roots $::env(FPC_SCAN_CHAIN_ROOTS)
set chain_count [llength $roots]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members($chain) {}
}
set source_root [dict create]
set edge_of [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} { continue }
  lassign [trace_source [$inst findITerm CLK]] root inversions
  set chain [lsearch -exact $roots $root]
  if {$chain < 0} {
    utl::error FLW 30 "scan flop [$inst getName] is clocked from '$root', which starts no chain"
  }
  set falling [expr {([string index $master_name 3] eq "L") != ($inversions % 2 == 1)}]
  lappend members($chain) [list $inst $falling]
  dict set edge_of $inst [expr {$falling ? "fall" : "rise"}]
  dict set source_root [$inst getName] $root
}

# SYNCHRONISER FIRST STAGES
# A first stage is named so by the synchroniser wrappers (FPC_SYNC_FIRST_STAGES), or takes
# its D straight from a flop of another tree or from an asynchronous input. Neither may
# end a chain.
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  foreach pattern $::env(FPC_SYNC_FIRST_STAGES) {
    if {[string match $pattern $name]} { dict set first_stage $name 1 }
  }
  set source [lindex [trace_source [$inst findITerm D]] 0]
  if {$source in $::env(FPC_ASYNC_INPUTS)} {
    dict set first_stage $name 1
  } elseif {[dict exists $source_root $source] &&
      [dict get $source_root $source] ne [dict get $source_root $name]} {
    dict set first_stage $name 1
  }
}

# ORDER BY LOCATION
# Each chain runs down and up an even number of columns from west to east, so that it
# starts beside scan_in at the west end of the inner edge and ends beside scan_out at the
# east end. Falling-edge flops go first, since they shift half a cycle ahead of the
# rising-edge ones.
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_area [expr {$core_width * [$core dy] / double($dbu)}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance cell edge (every scan flop gives QN = !SI in shift)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [llength $members($chain)]
  if {$count == 0} {
    utl::error FLW 31 "chain $chain ([lindex $roots $chain]) has no flops"
  }
  # Columns about three flop pitches wide keep each link short.
  set flop_pitch [expr {sqrt($core_area / $count)}]
  set columns [expr {max(2, 2 * round($core_width / (6 * $flop_pitch)))}]
  set column_width [expr {[$core dx] / double($columns)}]
  set keyed {}
  foreach member $members($chain) {
    lassign $member inst falling
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set along [expr {$column % 2 == 0 ? -$y : $y}]
    lappend keyed [list [expr {!$falling}] $column $along $x $inst $falling]
  }
  # lsort is stable, so the least significant key (x) is sorted first and the edge last.
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 [lsort -real -index 3 $keyed]]]] {
    lappend ordered [lindex $entry 4]
  }

  # no chain ends on a first stage
  if {[dict exists $first_stage [[lindex $ordered end] getName]]} {
    for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stage [[lindex $ordered $index] getName]]} { break }
    }
    if {$index < 0} {
      utl::error FLW 32 "every flop of chain $chain is a synchroniser's first stage"
    }
    set last [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $last]]
  }

  # STITCH
  set scan_in [$block findBTerm "$::env(FPC_SCAN_IN)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(FPC_SCAN_OUT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 33 "chain $chain has no scan_in or scan_out port"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [$inst getName] [[$inst getMaster] getName] [dict get $edge_of $inst]"
    incr position
  }

  # The RTL ties scan_out low, and the tie cell goes once the port leaves its net.
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }

  # The port gets a buffer of its own, as every other output of the partition does.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[[lindex $ordered end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  puts "scan chain $chain: $count flops on [lindex $roots $chain] in $columns columns,\
    ends on [[lindex $ordered end] getName]"
}
close $chain_file
global_connect
puts "[dict size $first_stage] synchroniser first stages on the chains, none at an end"
foreach name [lsort [dict keys $first_stage]] {
  puts "  first stage: $name"
}
