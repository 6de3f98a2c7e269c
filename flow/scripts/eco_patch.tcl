set block $::eco_block

# EDITS
# The generated file calls these for each cell, net and pin of the patch.
set ::eco_new_cells {}
set ::eco_new_registers {}
set ::eco_left_nets {}
set ::eco_touched [dict create]

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 200 "ECO cell $name: no master $master_name"
  }
  if {[$::eco_block findInst $name] ne "NULL"} {
    utl::error FLW 201 "ECO cell $name is in the start database already"
  }
  lappend ::eco_new_cells [odb::dbInst_create $::eco_block $master $name]
}

# A new register takes the scan twin of its cell, as the floorplan's swap gives it.
proc eco_register {name master_name root gates} {
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    utl::error FLW 202 "new register $name ($master_name) has no scan twin with the same output"
  }
  eco_cell $name SDF${edge}x${drive}_ASAP7_75t_$vt
  lappend ::eco_new_registers [list [$::eco_block findInst $name] $root $gates]
}

proc eco_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    utl::error FLW 203 "ECO net $name is in the start database already"
  }
  eco_touch [odb::dbNet_create $::eco_block $name]
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::eco_block findInst $inst_name]
  set net [$::eco_block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 204 "ECO connection $inst_name/$pin to $net_name: no such cell, pin or net"
  }
  [$inst findITerm $pin] connect $net
  eco_touch $net
}

proc eco_reconnect {inst_name pin net_name} {
  set inst [$::eco_block findInst $inst_name]
  set net [$::eco_block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 205 "ECO input $inst_name/$pin to $net_name: no such register or net"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::eco_left_nets [$old getName]
  eco_touch $old
  $iterm connect $net
  eco_touch $net
}

source $::env(FPC_ECO_EDITS)
eco_report "edits: [llength $::eco_new_cells] new cells, [llength $::eco_new_registers] of them registers,\
  [llength $::eco_left_nets] register inputs moved ([eco_elapsed])"

# REPLACED CONES
# A cell whose every load has gone is removed, and so on up its inputs. Registers, clock
# cells, taps, macros and the cells at ports stay, whatever they drive.
proc eco_removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDF|DFF|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

set ::eco_removed {}
set pending $::eco_left_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} { continue }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![eco_removable $inst]} { continue }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend pending [$input getName]
        eco_touch $input
      }
    }
    lappend ::eco_removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  dict unset ::eco_touched [$net getName]
  odb::dbNet_destroy $net
}

# TARGETS of the new cells
# Each new cell is pulled to the driver of each net that it reads and to the loads of the net
# that it drives, where those are start cells or other new cells' targets.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new [dict create]
foreach inst $::eco_new_cells {
  dict set is_new [$inst getName] 1
}
set neighbours [dict create]
foreach inst $::eco_new_cells {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $list
}

set targets [dict create]
for {set round 0} {$round < 40} {incr round} {
  foreach inst $::eco_new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      set name [$other getName]
      if {[dict exists $is_new $name]} {
        if {![dict exists $targets $name]} { continue }
        lassign [dict get $targets $name] x y
      } else {
        lassign [eco_center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $::eco_new_cells {
  if {![dict exists $targets [$inst getName]]} {
    utl::error FLW 206 "new cell [$inst getName] is connected to no placed cell"
  }
}
set ::eco_targets $targets

# CLOCK AND SCAN OF THE NEW REGISTERS
# The cell or port at the root of a clock pin, and the clock gates between
proc eco_clock_path {iterm} {
  set net [$iterm getNet]
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "" $gates] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return [list "" $gates] }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      BUF* - HB* - INV* - CKINV* { set net [[$inst findITerm A] getNet] }
      ICG* {
        lappend gates [$inst getName]
        set net [[$inst findITerm CLK] getNet]
      }
      default { return [list [$inst getName] $gates] }
    }
  }
  return [list "" $gates]
}

# Chains of the start, in order
set chain_file $::env(RESULTS_DIR)/$::env(FPC_SCAN_CHAIN_FILE)
set handle [open $chain_file]
set chain_header [gets $handle]
set chains [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
  # Fields are split on spaces, not read as a Tcl list, so that escaped names keep their form.
  lassign [split [string trim $line] " "] chain position name cell kind
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 207 "$chain_file names $name, which the start database lacks"
  }
  dict lappend chains $chain [list $name $cell $kind]
}
close $handle

proc eco_nearest {names x y} {
  set best ""
  foreach name $names {
    lassign [eco_center [$::eco_block findInst $name]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Flops of the start by their clock root and gates, which a new register's leaf must match
set flops_by_clock [dict create]
set root_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getName]]} { continue }
  set path [eco_clock_path [$inst findITerm CLK]]
  dict lappend flops_by_clock $path [$inst getName]
  dict set root_of [$inst getName] [lindex $path 0]
}

foreach entry $::eco_new_registers {
  lassign $entry register root gates
  set name [$register getName]
  lassign [dict get $targets $name] x y
  set key [list $root $gates]
  if {![dict exists $flops_by_clock $key]} {
    utl::error FLW 208 "no start flop is clocked from $root through the gates {$gates}, as the new register $name is"
  }

  # Leaf of the nearest flop of the same module and clock path: an ungated leaf for an
  # ungated register, so that it sees every edge of its clock.
  set module [lindex [split $name .] 0]
  set peers [lsearch -all -inline -glob [dict get $flops_by_clock $key] $module.*]
  if {[llength $peers] == 0} {
    set peers [dict get $flops_by_clock $key]
  }
  set peer [$block findInst [eco_nearest $peers $x $y]]
  set leaf [[$peer findITerm CLK] getNet]
  [$register findITerm CLK] connect $leaf
  eco_touch $leaf
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [[$iterm getInst] getName] }
  }

  # SCAN
  # The register follows the nearest flop of its clock in any chain, and takes that flop's
  # scan enable.
  set scan_enable [[$peer findITerm SE] getNet]
  [$register findITerm SE] connect $scan_enable
  eco_touch $scan_enable
  set candidates {}
  dict for {chain members} $chains {
    foreach member $members {
      lassign $member member_name cell kind
      if {$kind eq "rise" && [dict exists $root_of $member_name] && [dict get $root_of $member_name] eq $root} {
        lappend candidates $member_name
      }
    }
  }
  set after [eco_nearest $candidates $x $y]
  dict for {chain members} $chains {
    set index [lsearch -exact -index 0 $members $after]
    if {$index < 0} { continue }
    set output [[$register findITerm QN] getNet]
    if {$index + 1 < [llength $members]} {
      lassign [lindex $members [expr {$index + 1}]] next_name next_cell next_kind
      set next [$block findInst $next_name]
      set scan_pin [$next findITerm [expr {$next_kind eq "lockup" ? "D" : "SI"}]]
    } else {
      # The last flop feeds the chain's output buffer.
      set scan_pin NULL
      foreach iterm [[[[$block findInst $after] findITerm QN] getNet] getITerms] {
        if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} { set scan_pin $iterm }
      }
      if {$scan_pin eq "NULL"} {
        utl::error FLW 209 "chain $chain ends on $after, which drives no scan_out_buffer"
      }
    }
    set link [$scan_pin getNet]
    $scan_pin disconnect
    $scan_pin connect $output
    [$register findITerm SI] connect $link
    eco_touch $link
    eco_touch $output
    dict set chains $chain [linsert $members [expr {$index + 1}] [list $name [[$register getMaster] getName] rise]]
    dict set root_of $name $root
    lassign [eco_center $peer] peer_x peer_y
    eco_report "register $name: leaf [$leaf getName] (driven by $leaf_driver) of [$peer getName]\
      at [format %.2f [expr {(abs($peer_x - $x) + abs($peer_y - $y)) / 1000.0}]] um, chain $chain after $after"
    break
  }
}

# New chain file, which the hand-off and the scan shift test read
set handle [open $chain_file w]
puts $handle $chain_header
set lengths {}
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
  lappend lengths $position
  eco_report "chain $chain: $position flops"
}
close $handle
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.05 * $shortest} {
  utl::error FLW 210 "scan chains of [join $lengths { and }] flops differ by more than 5%"
}

# Rough places at the targets, on the site grid, until the next step legalises them
set site [[lindex [$block getRows] 0] getSite]
foreach inst $::eco_new_cells {
  lassign [dict get $targets [$inst getName]] x y
  set x [expr {$x - [[$inst getMaster] getWidth] / 2.0}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2.0}]
  $inst setLocation [expr {int($x / [$site getWidth]) * [$site getWidth]}] [expr {int($y / [$site getHeight]) * [$site getHeight]}]
  $inst setPlacementStatus PLACED
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb
eco_report "replaced cones: [llength $::eco_removed] cells removed ([eco_elapsed])"
foreach entry $::eco_removed {
  eco_report "  removed [join $entry { }]"
}
