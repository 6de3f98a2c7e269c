set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm $::env(FPC_SCAN_ENABLE)]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 20 "no port $::env(FPC_SCAN_ENABLE) for the scan enable"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(FPC_SCAN_ENABLE)]
  $scan_enable_port connect $scan_enable
}

# FLOPS AND THEIR SCAN TWINS
# ASAP7 has a scan twin for the rising (SDFH) and falling (SDFL) edge flops, and both give
# only QN, which equals the plain flop's QN when SE is low. A flop with Q gets an
# inverter behind QN. The set/reset flop has no twin and is allowed only where
# FPC_SCAN_EXCLUDE names the synchronisers that stay off the chains.
set excluded {}
set swapped 0
set inverted 0
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} { continue }

  set name [$inst getName]
  set skip 0
  foreach pattern $::env(FPC_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    lappend excluded $name
    puts $report "excluded $name $master_name"
    continue
  }
  if {![regexp {^DFF([HL])(QN?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge output drive vt]} {
    utl::error FLW 21 "$name ($master_name) has no scan twin and is not a listed synchroniser"
  }
  set twin_name SDF${edge}x${drive}_ASAP7_75t_$vt
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 22 "scan twin $twin_name of $name is not in the libraries"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
      set q_bar [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $q_bar
      [$inverter findITerm A] connect $q_bar
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  puts $report "swapped $name $master_name $twin_name"
  incr swapped
}
close $report

puts "scan swap: $swapped flops to scan twins ($inverted with an inverter for Q),\
  [llength $excluded] synchroniser flops left off the chains"
foreach name $excluded {
  puts "  off the chains: $name"
}
