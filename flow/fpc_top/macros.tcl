set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set margin $::env(FPC_ROW_MARGIN)
set channel $::env(FPC_CHANNEL)
set halo $::env(MACRO_ROWS_HALO_X)

# Macro origins step by 0.432 um in x (sites and M5 tracks) and by 2.16 um in y (rows
# and M4 tracks), as in the partition.
set grid_x 0.432
set grid_y 2.16
proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}
proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}
proc size_of {inst} {
  upvar dbu dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# KEEP-OUT
# The largest hard placement blockage, made in the floorplan step
set keepout {}
set largest 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [[$blockage getBBox] getBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {$area > $largest} {
    set largest $area
    set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {$keepout eq ""} {
  utl::error FLW 40 "no keep-out blockage in [$block getName]"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# PARTITIONS
# Column 0 stands at the west corner. Columns 1 to 3 are packed against the east edge
# with plain channels. The south row (u_port4 to u_port7) is in R0 with its SerDes
# edge down, the north row (u_port0 to u_port3) mirrored above it.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_port(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  utl::error FLW 41 "found [dict size $partitions] partitions, expected 8"
}
lassign [size_of [dict get $partitions 0]] port_width port_height

set column_x [list [snap $margin $grid_x]]
set east_x [expr {$die_width - $margin - 3 * $port_width - 2 * $channel}]
for {set column 1} {$column < 4} {incr column} {
  lappend column_x [snap [expr {$east_x + ($column - 1) * ($port_width + $channel)}] $grid_x]
}
if {[lindex $column_x 0] + $port_width > $keepout_x0 || [lindex $column_x 1] < $keepout_x1} {
  utl::error FLW 42 "the partition columns [join $column_x {, }] overlap the keep-out"
}

set south_y $margin
set north_y [expr {$die_height - $margin - $port_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  place_macro -macro_name u_port[expr {$column + 4}] -location [list $x $south_y] -orientation R0 -exact
  place_macro -macro_name u_port$column -location [list $x $north_y] -orientation MX -exact
  puts "column $column at x $x: u_port$column MX at y $north_y, u_port[expr {$column + 4}] R0 at y $south_y"
}

# BANK SRAMS
# Each bank's two 256x64 ways and two 128x64 sequence tables stand together, because one
# pipeline stage reads all four and its compare, forward and write-back loop must stay
# within one core cycle. Banks 0 and 1 take the west and east halves of the north-row gap
# above the keep-out, ways at the top and tables under them. Banks 2 and 3 take the pocket
# south of the keep-out, with their ways in its two halves and their tables stacked in the
# strip west of the keep-out. Every pair faces across the channel that holds its logic.
set ways {}
set tables {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x64 { lappend ways $inst }
    fakeregfile_128x64 { lappend tables $inst }
  }
}
set by_name {apply {{a b} { string compare [$a getName] [$b getName] }}}
set ways [lsort -command $by_name $ways]
set tables [lsort -command $by_name $tables]
if {[llength $ways] != 8 || [llength $tables] != 8} {
  utl::error FLW 43 "found [llength $ways] 256x64 and [llength $tables] 128x64 SRAMs, expected 8 of each"
}

# Every SRAM has its signal pins on its west edge in R0, so MY turns them east.
proc place_pair {insts x_west x_east y} {
  upvar dbu dbu grid_x grid_x grid_y grid_y
  lassign [size_of [lindex $insts 0]] width height
  set y [snap_down $y $grid_y]
  set x_west [expr {$grid_x * ceil($x_west / $grid_x - 1e-6)}]
  set x_east [expr {[snap_down [expr {$x_east - $width}] $grid_x] + $width}]
  place_macro -macro_name [[lindex $insts 0] getName] -location [list $x_west $y] -orientation MY -exact
  place_macro -macro_name [[lindex $insts 1] getName] -location [list [expr {$x_east - $width}] $y] \
    -orientation R0 -exact
  puts "[[lindex $insts 0] getName] MY and [[lindex $insts 1] getName] R0 at y $y, pins facing\
    across [format %.2f [expr {$x_east - $x_west - 2 * $width}]] um"
}

set gap_x0 [expr {[lindex $column_x 0] + $port_width + $halo}]
set gap_x1 [expr {[lindex $column_x 1] - $halo}]
set half [expr {($gap_x1 - $gap_x0) / 2}]
lassign [size_of [lindex $ways 0]] way_width way_height
lassign [size_of [lindex $tables 0]] table_width table_height

set way_y [expr {$die_height - $margin - $way_height}]
set table_y [expr {[snap_down $way_y $grid_y] - $grid_y - $table_height}]
place_pair [lrange $ways 0 1] $gap_x0 [expr {$gap_x0 + $half}] $way_y
place_pair [lrange $tables 0 1] $gap_x0 [expr {$gap_x0 + $half}] $table_y
place_pair [lrange $ways 2 3] [expr {$gap_x0 + $half}] $gap_x1 $way_y
place_pair [lrange $tables 2 3] [expr {$gap_x0 + $half}] $gap_x1 $table_y

set pocket_y [expr {$margin + $grid_y}]
if {$pocket_y + $way_height + $grid_y > $keepout_y0} {
  utl::error FLW 44 "the ways do not fit under the keep-out at [format %.2f $keepout_y0] um"
}
place_pair [lrange $ways 4 5] $gap_x0 [expr {$gap_x0 + $half}] $pocket_y
place_pair [lrange $ways 6 7] [expr {$gap_x0 + $half}] $gap_x1 $pocket_y

set table_pitch [expr {$grid_y * ceil(($table_height + 0.5) / $grid_y)}]
set y [expr {$pocket_y + $way_height + $grid_y}]
place_pair [lrange $tables 4 5] $gap_x0 $keepout_x0 $y
place_pair [lrange $tables 6 7] $gap_x0 $keepout_x0 [expr {$y + $table_pitch}]

# ROOM AT THE PARTITION CORNERS
# Where a channel between two partitions meets the middle band, the partition's edge halves the
# gcell row, and the routes that turn out of the channel into the band crowd there. A trial
# layout overflowed global routing by 3 tracks at the corner of u_port1, and the router left
# four shorts on that spot. Global placement keeps out of a box of FPC_CORNER_KEEPOUT (width
# and height in um) at each partition corner on the band side. The blockage is soft, because
# the rows' end caps stand in it.
lassign $::env(FPC_CORNER_KEEPOUT) corner_width corner_height
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {![regexp {^u_port\d$} [$inst getName]]} { continue }
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) > $centre_y} {
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y0 [expr {$y1 - $corner_height}]
  } else {
    set y0 [expr {[$box yMax] / double($dbu)}]
    set y1 [expr {$y0 + $corner_height}]
  }
  foreach x [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] {
    create_blockage -soft -region [list [expr {$x - $corner_width / 2.0}] $y0 [expr {$x + $corner_width / 2.0}] $y1]
  }
}

# PINS follow the partitions' SerDes pins.
source $::env(FPC_PINS_TCL)

# REGIONS for registers that must stand by their pins
source $::env(FPC_REGIONS_TCL)
