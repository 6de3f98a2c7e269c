set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [[$block getDieArea] dy]
source $::env(FPC_SERDES_PINS)

# STRIP ROWS
# The row of each strip that lies against its partition row
set south_row {}
set north_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($::env(FPC_ROW_MARGIN) * $dbu)} {
    if {$south_row eq "" || [$box yMin] > [[$south_row getBBox] yMin]} { set south_row $row }
  } elseif {[$box yMin] >= $die_height - round($::env(FPC_ROW_MARGIN) * $dbu)} {
    if {$north_row eq "" || [$box yMin] < [[$north_row getBBox] yMin]} { set north_row $row }
  }
}
if {$south_row eq "" || $north_row eq ""} {
  utl::error FLW 70 "no row strip between a partition row and the die edge"
}
set site_width [[$south_row getSite] getWidth]

# SERDES PORT BUFFERS
# The placer's port buffers go into the strip, each straight between its pin and the
# partition pin, so that the strip holds them in pin order. The receive clocks, which
# the placer does not buffer, get theirs here and keep them.
set moved 0
set added 0
foreach inst [$block getInsts] {
  if {![regexp {^u_port(\d)$} [$inst getName] -> port]} { continue }
  set row [expr {$port < 4 ? $north_row : $south_row}]
  set y [[$row getBBox] yMin]
  foreach name $serdes_pins {
    set iterm [$inst findITerm $name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} {
      set port_name [[lindex [$net getBTerms] 0] getName]
      set driver [insert_buffer -net [$net getName] -buffer_cell $::env(FPC_PORT_CLOCK_BUFFER) \
        -buffer_name ${port_name}_port_buf -net_name ${port_name}_port]
      set driver [$block findInst [get_full_name $driver]]
      set_dont_touch [get_cells [$driver getName]]
      incr added
    } elseif {![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 71 "[$inst getName]/$name is driven by [$driver getName], not by a port buffer"
    } else {
      incr moved
    }
    set width [[$driver getMaster] getWidth]
    set x [expr {$site_width * round(($pin_x - $width / 2.0) / $site_width)}]
    $driver setOrient [$row getOrient]
    $driver setLocation $x $y
  }
}
puts "SerDes port buffers in the row strips: $moved moved, $added added"
