set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_chain $::env(FPC_TOP_FIRST_CHAIN)
set roots $::env(FPC_TOP_CHAIN_ROOTS)

# The cell or input port that drives a net, through buffers, inverters and clock gates
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      BUF* - HB* - INV* - CKINV* { set net [[$inst findITerm A] getNet] }
      ICG* { set net [[$inst findITerm CLK] getNet] }
      default { return [$inst getName] }
    }
  }
  return ""
}

proc source_cell {iterm} {
  return [net_source [$iterm getNet]]
}

# PARTITION CHAINS
# Chains 2p and 2p+1 enter and leave through u_port<p>, with at most port buffers between.
set partition_chains 0
foreach inst [$block getInsts] {
  if {![regexp {^u_port(\d)$} [$inst getName] -> port]} { continue }
  foreach bit {0 1} {
    set chain [expr {2 * $port + $bit}]
    set scan_in "$::env(FPC_SCAN_IN)\[$chain\]"
    set scan_out "$::env(FPC_SCAN_OUT)\[$chain\]"
    set source [source_cell [$inst findITerm "$::env(FPC_SCAN_IN)\[$bit\]"]]
    if {$source ne $scan_in} {
      utl::error FLW 80 "[$inst getName]/$::env(FPC_SCAN_IN)\[$bit\] comes from '$source', not from $scan_in"
    }
    set driver [net_source [[$block findBTerm $scan_out] getNet]]
    if {$driver ne [$inst getName]} {
      utl::error FLW 81 "$scan_out is driven from '$driver', not from [$inst getName]"
    }
    incr partition_chains
  }
}
puts "partition chains 0 to [expr {$partition_chains - 1}] run from their ports through the partitions"

# TOP SCAN FLOPS BY CLOCK ROOT
set root_names [lsort -unique $roots]
foreach root $root_names {
  set members($root) {}
}
set root_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set root [source_cell [$inst findITerm CLK]]
  if {$root ni $root_names} {
    utl::error FLW 82 "scan flop [$inst getName] is clocked from '$root', which starts no top chain"
  }
  lappend members($root) $inst
  dict set root_of [$inst getName] $root
}

# SYNCHRONISER FIRST STAGES
# Named so by the synchroniser wrapper, or fed straight from a flop of the other tree
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  foreach pattern $::env(FPC_SYNC_FIRST_STAGES) {
    if {[string match $pattern $name]} { dict set first_stage $name 1 }
  }
  set source [source_cell [$inst findITerm D]]
  if {[dict exists $root_of $source] && [dict get $root_of $source] ne [dict get $root_of $name]} {
    dict set first_stage $name 1
  }
}

# ORDER BY LOCATION
# The flops of one root are cut by height into as many bands as the root has chains. Each
# chain runs east through the lower half of its band and back west through the upper
# half, down and up narrow columns, so that it starts and ends near the west edge, where
# its scan_in and scan_out pins stand.
proc serpentine {insts x0 column_width direction} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $x0) / $column_width)}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list [expr {$direction * $column}] $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc by_height {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_area [expr {$core_width * [$core dy] / double($dbu)}]
set chains {}
foreach root $root_names {
  set count [llength $members($root)]
  set share [llength [lsearch -all -exact $roots $root]]
  if {$count < 2 * $share} {
    utl::error FLW 83 "$root clocks $count scan flops, too few for $share chains"
  }
  # Columns about three flop pitches wide keep each link short.
  set flop_pitch [expr {sqrt($core_area / $count)}]
  set columns [expr {max(2, 2 * round($core_width / (6 * $flop_pitch)))}]
  set column_width [expr {[$core dx] / double($columns)}]
  set sorted [by_height $members($root)]
  set start 0
  for {set part 0} {$part < $share} {incr part} {
    set end [expr {($part + 1) * $count / $share}]
    set band [lrange $sorted $start [expr {$end - 1}]]
    set middle [expr {[llength $band] / 2}]
    set ordered [concat \
      [serpentine [lrange $band 0 [expr {$middle - 1}]] [$core xMin] $column_width 1] \
      [serpentine [lrange $band $middle end] [$core xMin] $column_width -1]]
    lappend chains [list $root $ordered $columns]
    set start $end
  }
}

# STITCH
set chain_file [open $::env(RESULTS_DIR)/scan_chains_top.txt w]
puts $chain_file "# chain position instance cell (every scan flop gives QN = !SI in shift)"
set chain $first_chain
foreach root $roots {
  set index [lsearch -index 0 -exact $chains $root]
  lassign [lindex $chains $index] chain_root ordered columns
  set chains [lreplace $chains $index $index]

  # no chain ends on a first stage
  if {[dict exists $first_stage [[lindex $ordered end] getName]]} {
    for {set position [expr {[llength $ordered] - 2}]} {$position >= 0} {incr position -1} {
      if {![dict exists $first_stage [[lindex $ordered $position] getName]]} { break }
    }
    if {$position < 0} {
      utl::error FLW 84 "every flop of chain $chain is a synchroniser's first stage"
    }
    set last [lindex $ordered $position]
    set ordered [concat [lreplace $ordered $position $position] [list $last]]
  }

  set scan_in [$block findBTerm "$::env(FPC_SCAN_IN)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(FPC_SCAN_OUT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 85 "chain $chain has no scan_in or scan_out port"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(FPC_SCAN_IN)_$chain"]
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
    puts $chain_file "$chain $position [$inst getName] [[$inst getMaster] getName]"
    incr position
  }

  # The RTL ties the top's scan outputs low. The tie cell, and a port buffer behind it,
  # go once the port takes the chain's last flop.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} { break }
    set master_name [[$driver getMaster] getName]
    set upstream NULL
    if {[string match BUF* $master_name]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master_name]} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }
  # The last flop may also drive logic of its own, so the port gets a buffer of its own
  # beside that flop.
  set last [lindex $ordered end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] \
    "scan_out_${chain}_port_buf"]
  lassign [$last getLocation] last_x last_y
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  puts "scan chain $chain: [llength $ordered] flops on $root in $columns columns, ends on [[lindex $ordered end] getName]"
  incr chain
}
close $chain_file
global_connect
puts "[dict size $first_stage] synchroniser first stages on the top chains, none at an end"
foreach name [lsort [dict keys $first_stage]] {
  puts "  first stage: $name"
}
