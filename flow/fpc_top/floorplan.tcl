set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# PLL KEEP-OUT
# A square of 0.2 x sqrt(die area), in whole rows, so that it also covers whole sites.
# Its west edge is a quarter of the die width in, and its north edge lies on the die's
# centre line, which the core_clk trunk follows.
set side [expr {$::env(FPC_KEEPOUT_SHARE) * sqrt($die_width * $die_height)}]
set side [expr {$row_height * round($side / $row_height)}]
set keepout_x0 [expr {$site_width * round($die_width / 4 / $site_width)}]
set keepout_y1 [expr {$row_height * round($die_height / 2 / $row_height)}]
set keepout_x1 [expr {$keepout_x0 + $side}]
set keepout_y0 [expr {$keepout_y1 - $side}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

create_blockage -region $keepout
for {set level 1} {$level <= 7} {incr level} {
  create_obstruction -region $keepout -layer M$level
}
puts "PLL keep-out [format {%.3f %.3f %.3f %.3f} {*}$keepout], side $side um"

# ROWS AROUND THE KEEP-OUT
# Rows under the keep-out are cut away, so that neither taps nor fill land there. The
# rows just above and below go too, because their rails lie on the keep-out's edges,
# where the M1 blockage trims them. The pocket south of the keep-out keeps its rows for
# the logic of the two banks whose SRAMs stand there.
set x0 [expr {round($keepout_x0 * $dbu)}]
set y0 [expr {round(($keepout_y0 - $row_height) * $dbu)}]
set x1 [expr {round($keepout_x1 * $dbu)}]
set y1 [expr {round(($keepout_y1 + $row_height) * $dbu)}]
set site_dbu [$site getWidth]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($x0 - $row_x0) / $site_dbu}]
  set east_sites [expr {($row_x1 - $x1) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $x1 $row_y $orient HORIZONTAL $east_sites $site_dbu
  }
  incr cut
}
puts "cut $cut rows at the keep-out"

# SCAN FLOPS
source $::env(FPC_SCAN_SWAP_TCL)
