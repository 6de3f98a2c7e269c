set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SERDES PORT BUFFERS
source $::env(FPC_PORT_BUFFERS_TCL)

# CLOCK ROOTS
# Each test mux moves to the row nearest its clock pin and stays there, so that the tree
# starts at the pin. The placer had left the core_clk mux 80 um east of it.
foreach entry $::env(FPC_CLOCK_ROOTS) {
  lassign [split $entry :] port prefix
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {max([$box xMin], min($pin_x, [$box xMax] - 2000))}]
    set distance [expr {abs($x - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best_row eq "" || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
      set best_x $x
    }
  }
  set site_width [[$best_row getSite] getWidth]
  set row_box [$best_row getBBox]
  set x [expr {[$row_box xMin] + $site_width * (($best_x - [$row_box xMin]) / $site_width)}]
  foreach inst [$block getInsts] {
    if {![string match $prefix.* [$inst getName]]} { continue }
    $inst setOrient [$best_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts "$prefix moved to ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {[$row_box yMin] / double($dbu)}]]),\
    [format %.1f [expr {$best_distance / double($dbu)}]] um from the $port pin"
}

# SCAN CHAINS
source $::env(FPC_SCAN_STITCH_TCL)
