set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# RECORD OUTPUT REGISTERS
# Each bank's record register, its valid and drop flops and the clock gate that loads it stand
# in a region at the east edge, level with that bank's record pins, because the 295 ps output
# budget leaves too little of the cycle for the 250 to 350 um back to the bank. The register's
# own input comes from the bank's stage 5 register and takes that distance in a full cycle.
set depth [expr {round($::env(FPC_RECORD_REGION_DEPTH) * $dbu)}]
for {set bank 0} {$bank < 4} {incr bank} {
  set y0 ""
  set y1 ""
  foreach bterm [$block getBTerms] {
    if {![string match rec${bank}_* [$bterm getName]]} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
  }
  if {$y0 eq ""} {
    utl::error FLW 100 "no rec${bank}_* pins placed"
  }

  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern [list u_bank$bank.rec_data* u_bank$bank.rec_valid* u_bank$bank.s6_drop* \
      u_bank$bank.u_output_gate.*] {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] != 131} {
    utl::error FLW 101 "bank $bank has [llength $members] record output cells, expected 131"
  }

  set region [odb::dbRegion_create $block record_region_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMax] - $depth}] $y0 [$core xMax] $y1
  set group [odb::dbGroup_create $region record_group_$bank]
  foreach inst $members {
    $group addInst $inst
  }
  puts "record region $bank: [llength $members] cells in\
    [format {%.2f %.2f %.2f %.2f} [expr {([$core xMax] - $depth) / double($dbu)}] [expr {$y0 / double($dbu)}]\
    [expr {[$core xMax] / double($dbu)}] [expr {$y1 / double($dbu)}]]"
}

# STATUS READ REGISTER
# The APB completer registers the addressed partition's st_rdata before use. That register
# stands on the band's centre line halfway between the inner pins of columns 0 and 3, so that
# no partition is more than about 200 um from it. Its output goes on to the completer at the
# east end in a full cycle.
set status_x0 ""
set status_x1 ""
foreach inst [$block getInsts] {
  if {![regexp {^u_port\d$} [$inst getName]]} { continue }
  set box [$inst getBBox]
  set status_x0 [expr {$status_x0 eq "" ? [$box xMin] : min($status_x0, [$box xMin])}]
  set status_x1 [expr {$status_x1 eq "" ? [$box xMax] : max($status_x1, [$box xMax])}]
}
set centre_x [expr {($status_x0 + $status_x1) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {round($::env(FPC_STATUS_REGION_SIDE) * $dbu / 2)}]

set members {}
foreach inst [$block getInsts] {
  if {[string match u_apb.status_data* [$inst getName]]} { lappend members $inst }
}
if {[llength $members] != 32} {
  utl::error FLW 102 "found [llength $members] status read flops, expected 32"
}
set region [odb::dbRegion_create $block status_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
  [expr {$centre_x + $half}] [expr {$centre_y + $half}]
set group [odb::dbGroup_create $region status_group]
foreach inst $members {
  $group addInst $inst
}
puts "status region: [llength $members] cells around\
  [format {%.2f %.2f} [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]"
