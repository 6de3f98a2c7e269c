set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# PIN LAYER AND TRACKS
# Both pin edges run east to west, so their pins sit on the vertical layer M5.
set pin_layer [$tech findLayer $::env(FPC_PIN_LAYER)]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
set pin_length 0.192

proc bit_order {names} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> a_base a_bit
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> b_base b_bit
    if {$a_base ne $b_base} { return [string compare $a_base $b_base] }
    if {$a_bit eq ""} { set a_bit -1 }
    if {$b_bit eq ""} { set b_bit -1 }
    return [expr {$a_bit - $b_bit}]
  }}} $names
}

proc place_row {names edge margin} {
  upvar die_width die_width die_height die_height track_pitch track_pitch track_offset track_offset
  upvar pin_length pin_length pin_width pin_width
  set count [llength $names]
  set span [expr {$die_width - 2 * $margin}]
  set tracks_per_pin [expr {int(floor($span / $count / $track_pitch))}]
  if {$tracks_per_pin < 2} {
    utl::error FLW 1 "$count pins do not fit on the $edge edge at two tracks each"
  }
  set used [expr {($count - 1) * $tracks_per_pin * $track_pitch}]
  set first_track [expr {round(($die_width / 2 - $used / 2 - $track_offset) / $track_pitch)}]
  set y [expr {$edge eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
  foreach name $names {
    set x [expr {$track_offset + $first_track * $track_pitch}]
    place_pin -pin_name $name -layer $::env(FPC_PIN_LAYER) -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr first_track $tracks_per_pin
  }
  puts "placed [llength $names] pins on the $edge edge, [expr {$tracks_per_pin * $track_pitch}] um apart"
}

# SERDES EDGE
source $::env(FPC_SERDES_PINS)
set port_names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { continue }
  lappend port_names [$bterm getName]
}
foreach name $serdes_pins {
  if {$name ni $port_names} {
    utl::error FLW 2 "SerDes pin $name is not a port of [$block getName]"
  }
}
place_row $serdes_pins south 1.0

# INNER EDGE
# Status ports and scan inputs at the west end, then the event bus, the clock, reset and
# test controls, the rest of the event bus, and configuration and scan outputs at the east
# end, where the chains finish.
set inner {}
foreach name $port_names {
  if {$name ni $serdes_pins} { lappend inner $name }
}
set groups [dict create west {} events {} middle {} east {}]
foreach name [bit_order $inner] {
  switch -regexp -- $name {
    {^(st_|scan_in)} { dict lappend groups west $name }
    {^ev_data} { dict lappend groups events $name }
    {^(core_clk|scan_clk|rst_n|scan_en|scan_mode)$} { dict lappend groups middle $name }
    default { dict lappend groups east $name }
  }
}
set events [dict get $groups events]

# core_clk takes the centre of the edge, and the event bus is split around it.
set middle [lsearch -all -inline -not -exact [dict get $groups middle] core_clk]
set middle [linsert $middle [expr {[llength $middle] / 2}] core_clk]
set west [dict get $groups west]
set total [llength $inner]
set split [expr {$total / 2 - [llength $west] - [lsearch $middle core_clk]}]
set split [expr {max(0, min([llength $events], $split))}]

set inner_order [concat $west [lrange $events 0 [expr {$split - 1}]] \
  $middle [lrange $events $split end] [dict get $groups east]]
place_row $inner_order north 1.0
