# SCAN CHAINS AFTER THE TREE
# The chains stitched after global placement are cut and stitched again by clock leaf, so that
# neighbours in a chain share a leaf where they can. Each chain takes a band of the level's
# largest tree and runs out from the port edge through one half of its band and back through
# the other, so that it starts and ends near its ports. The smaller trees go at the head of the
# first chains, and a chain crosses from one tree to the next through a lockup latch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(FPC_RESTITCH_CHAINS)
set trees $::env(FPC_RESTITCH_TREES)
set port_edge $::env(FPC_RESTITCH_PORT_EDGE)
set lockup_master [[ord::get_db] findMaster $::env(FPC_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  utl::error FLW 100 "no lockup latch cell $::env(FPC_LOCKUP_CELL)"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The port or cell at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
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

# CHAIN ENDS
# The net that reaches the first SI from scan_in (through the port buffer), and the pin that
# takes the last flop's output towards scan_out (the chain's own output buffer).
set head_net [dict create]
set tail_pin [dict create]
foreach chain $chains {
  set net [[$block findBTerm "$::env(FPC_SCAN_IN)\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      if {[[$iterm getMTerm] getName] eq "SI"} { set found 1 }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$found || $next eq "NULL"} { break }
    set net $next
  }
  if {!$found} {
    utl::error FLW 101 "scan_in\[$chain\] reaches no scan flop"
  }
  dict set head_net $chain $net

  set net [[$block findBTerm "$::env(FPC_SCAN_OUT)\[$chain\]"] getNet]
  set pin NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { break }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 102 "scan_out\[$chain\] is driven through [$inst getName], which is no buffer"
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq "NULL"} {
    utl::error FLW 103 "scan_out\[$chain\] has no output buffer behind a scan flop"
  }
  dict set tail_pin $chain $pin
}

# SCAN FLOPS BY TREE AND LEAF
set leaves [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} { continue }
  if {![string match SDFH* $master_name]} {
    utl::error FLW 104 "[$inst getName] ($master_name) is not a rising-edge scan flop"
  }
  set clock [$inst findITerm CLK]
  set root [clock_root $clock]
  if {$root ni $trees} {
    utl::error FLW 105 "[$inst getName] is clocked from '$root', which is no chain tree"
  }
  lassign [$inst getLocation] x y
  dict lappend leaves $root [list [[$clock getNet] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
  incr flop_count
}

# LOCAL AXES
# u runs from the port edge into the core and v along it.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set ::restitch_frame [list $port_edge $core_x0 $core_y0 $core_x1 $core_y1]
proc local {x y} {
  lassign $::restitch_frame edge x0 y0 x1 y1
  switch $edge {
    west { return [list [expr {$x - $x0}] $y] }
    east { return [list [expr {$x1 - $x}] $y] }
    south { return [list [expr {$y - $y0}] $x] }
    north { return [list [expr {$y1 - $y}] $x] }
  }
  utl::error FLW 106 "unknown port edge $edge"
}

# Leaves of one tree as {u v flops} with the flops' {x y inst}
proc leaf_groups {members} {
  set groups [dict create]
  foreach member $members {
    lassign $member leaf x y inst
    dict lappend groups $leaf [list $x $y $inst]
  }
  set result {}
  dict for {leaf flops} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 0]}]
      set sum_y [expr {$sum_y + [lindex $flop 1]}]
    }
    lassign [local [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]] u v
    lappend result [list $u $v $flops]
  }
  return $result
}

# Leaves in narrow slices across u, each slice run along v in turn up and down
proc sweep {groups slice outward} {
  set keyed {}
  foreach group $groups {
    lassign $group u v
    set index [expr {int($u / $slice)}]
    set along [expr {$index % 2 == 0 ? $v : -$v}]
    lappend keyed [list [expr {$outward ? $index : -$index}] $along $group]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Flops of consecutive leaves, each leaf walked from the flop nearest the last one placed
proc walk {groups} {
  set ordered {}
  set last_x ""
  foreach group $groups {
    set flops [lindex $group 2]
    while {[llength $flops]} {
      set best 0
      if {$last_x ne ""} {
        set best_distance ""
        set index 0
        foreach flop $flops {
          set distance [expr {abs([lindex $flop 0] - $last_x) + abs([lindex $flop 1] - $last_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
          incr index
        }
      }
      lassign [lindex $flops $best] last_x last_y inst
      lappend ordered $inst
      set flops [lreplace $flops $best $best]
    }
  }
  return $ordered
}

# CHAIN SIZES
set chain_count [llength $chains]
set sizes {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend sizes [expr {($index + 1) * $flop_count / $chain_count - $index * $flop_count / $chain_count}]
}

# SMALLER TREES at the head of the first chains
set heads {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend heads {}
}
set main_tree [lindex $trees end]
set index 0
foreach tree [lrange $trees 0 end-1] {
  if {![dict exists $leaves $tree]} { continue }
  set ordered [walk [sweep [leaf_groups [dict get $leaves $tree]] 4.0 1]]
  foreach inst $ordered {
    while {[llength [lindex $heads $index]] >= [lindex $sizes $index]} { incr index }
    lset heads $index [concat [lindex $heads $index] [list $inst]]
  }
}

# BANDS OF THE MAIN TREE
# Leaves are cut by v into one band a chain, sized to fill each chain, and each band runs out
# through its lower half and back through its upper half.
set groups [lsort -real -index 1 [leaf_groups [dict get $leaves $main_tree]]]
set slice [expr {max(4.0, 2.0 * sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / [llength $groups]))}]
set bands {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set need [expr {[lindex $sizes $index] - [llength [lindex $heads $index]]}]
  set band {}
  set taken 0
  while {$start < [llength $groups] && ($taken < $need || $index == $chain_count - 1)} {
    set group [lindex $groups $start]
    lappend band $group
    incr taken [llength [lindex $group 2]]
    incr start
  }
  set half 0
  set count 0
  foreach group $band {
    incr count [llength [lindex $group 2]]
    incr half
    if {2 * $count >= $taken} { break }
  }
  lappend bands [walk [concat [sweep [lrange $band 0 [expr {$half - 1}]] $slice 1] \
    [sweep [lrange $band $half end] $slice 0]]]
}

# Cuts at leaf edges leave the bands a few flops off their sizes; the surplus moves on to
# the next chain, so every chain ends within one flop of its size.
set orders {}
set carry {}
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [concat [lindex $heads $index] $carry [lindex $bands $index]]
  if {$index < $chain_count - 1} {
    set size [lindex $sizes $index]
    set carry [lrange $flops $size end]
    set flops [lrange $flops 0 [expr {$size - 1}]]
  }
  lappend orders $flops
}

# SYNCHRONISER FIRST STAGES
# Named so by the synchroniser wrappers, or fed straight from an asynchronous input or from a
# flop of another tree. None may end a chain.
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set ::restitch_async [expr {[info exists ::env(FPC_ASYNC_INPUTS)] ? $::env(FPC_ASYNC_INPUTS) : {}}]
proc first_stage {inst} {
  foreach pattern $::env(FPC_SYNC_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port"} {
    return [expr {$source in $::restitch_async}]
  }
  if {$kind eq "cell" && [string match SDF* [[$source getMaster] getName]]} {
    return [expr {[clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
  }
  return 0
}
set moved 0
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [lindex $orders $index]
  if {![first_stage [lindex $flops end]]} { continue }
  for {set position [expr {[llength $flops] - 2}]} {$position >= 0} {incr position -1} {
    if {![first_stage [lindex $flops $position]]} { break }
  }
  if {$position < 0} {
    utl::error FLW 107 "every flop of chain [lindex $chains $index] is a synchroniser's first stage"
  }
  set last [lindex $flops $position]
  lset orders $index [concat [lreplace $flops $position $position] [list $last]]
  incr moved
}

# CUT THE OLD CHAINS
# Every SI leaves its net. Nets left without loads are removed, with any buffers that fed only them.
set loose {}
foreach chain_flops $orders {
  foreach inst $chain_flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne "NULL"} { lappend loose [$net getName] }
  }
}
foreach chain $chains {
  set pin [dict get $tail_pin $chain]
  set net [$pin getNet]
  $pin disconnect
  if {$net ne "NULL"} { lappend loose [$net getName] }
}
set removed 0
set heads_kept {}
foreach net [dict values $head_net] {
  lappend heads_kept [$net getName]
}
while {[llength $loose]} {
  set name [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {$name in $heads_kept} { continue }
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getBTerms]]} { continue }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads} { continue }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$upstream ne "NULL"} { lappend loose [$upstream getName] }
    } else {
      $driver disconnect
    }
  }
  odb::dbNet_destroy $net
}

# STITCH
set chain_file [open $::env(RESULTS_DIR)/$::env(FPC_SCAN_CHAIN_FILE) w]
puts $chain_file "# chain position instance cell kind (every scan flop gives QN = !SI in shift; a lockup latch passes D)"
set lockups 0
set shared 0
set previous_leaf ""
foreach chain $chains chain_flops $orders {
  set previous [dict get $head_net $chain]
  set previous_root ""
  set position 0
  foreach inst $chain_flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$previous_root ne "" && $root ne $previous_root} {
      # The latch opens on the low phase of the tree before it, so that the next tree's flop
      # takes the old bit at its edge, however late that tree's clock comes.
      set last [lindex $chain_flops [expr {$position - 1}]]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "[$latch getName]_q"]
      [$latch findITerm Q] connect $previous
      puts $chain_file "$chain - [$latch getName] [$lockup_master getName] lockup"
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [$inst getName] [[$inst getMaster] getName] rise"
    set leaf [[$inst findITerm CLK] getNet]
    if {$position > 0 && $leaf eq $previous_leaf} { incr shared }
    set previous_leaf $leaf
    set previous_root $root
    incr position
  }

  # The chain's output buffer moves beside its new last flop.
  set pin [dict get $tail_pin $chain]
  $pin connect $previous
  [$pin getInst] setLocation {*}[[lindex $chain_flops end] getLocation]
  [$pin getInst] setPlacementStatus PLACED
  puts "scan chain $chain: $position flops, ends on [[lindex $chain_flops end] getName]"
}
close $chain_file
global_connect
puts "scan chains stitched again by clock leaf: $flop_count flops in $chain_count chains,\
  $lockups lockup latches, $removed buffers of the old chains removed,\
  [expr {$flop_count - $chain_count - $shared}] links between leaves, $moved first stages moved off a chain end"
