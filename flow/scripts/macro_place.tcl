set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# PLACEMENT GRID
# Macro origins step by 2.16 um in y, which holds the M4 pins on their tracks (0.048 um)
# and the macro on the rows (0.27 um), and by 0.432 um in x (sites and M5 tracks).
set grid_x 0.432
set grid_y 2.16
set gap_y [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $srams]
if {[llength $srams] == 0} {
  utl::error FLW 10 "no SRAM found in [$block getName]"
}

# The SRAMs stand in one column against the east edge, centred on the data path,
# and each is turned so that its signal pins face west towards the logic.
set column_height 0.0
foreach inst $srams {
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu) + $gap_y}]
}
set column_height [expr {$column_height - $gap_y}]
set y [expr {$grid_y * round((($core_lly + $core_ury) / 2 - $column_height / 2) / $grid_y)}]

foreach inst $srams {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # pin side by query: mean x of the signal pins against the cell's centre line
  set pin_x 0.0
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set box [$mterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr pin_count
  }
  set pins_west [expr {$pin_x / $pin_count < $width / 2}]
  set orientation [expr {$pins_west ? "R0" : "MY"}]

  set x [expr {$grid_x * floor(($core_urx - $width) / $grid_x)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts "[$inst getName] ([$master getName]) at $x $y $orientation"
  set y [expr {$grid_y * ceil(($y + $height + $gap_y) / $grid_y)}]
}
