set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pin_length 0.192

set placed [dict create]
proc place_edge_pin {name layer x y} {
  upvar pin_length pin_length placed placed tech tech dbu dbu
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set size [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL" ?
    [list $width $pin_length] : [list $pin_length $width]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  dict set placed $name 1
}

# SERDES PINS
# Each top pin stands on the die edge straight in front of the partition pin that it
# feeds, on the same M5 track, so that it keeps the partition's SerDes order.
source $::env(FPC_SERDES_PINS)
foreach inst [$block getInsts] {
  if {![regexp {^u_port(\d)$} [$inst getName] -> port]} { continue }
  set north [expr {$port < 4}]
  set y [expr {$north ? $die_height - $pin_length / 2 : $pin_length / 2}]
  foreach name $serdes_pins {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $bterms] != 1} {
      utl::error FLW 50 "[$inst getName]/$name does not reach exactly one top port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_edge_pin [[lindex $bterms 0] getName] $::env(FPC_PIN_LAYER) $x $y
  }
}

# MIDDLE BAND SPAN
# Pins on the east and west edges stay between the partition rows.
set band_y0 $die_height
set band_y1 0.0
foreach inst [$block getInsts] {
  if {![string match u_port* [$inst getName]]} { continue }
  set box [$inst getBBox]
  if {[$box yMin] < $die_height * $dbu / 2} {
    set band_y0 [expr {min($band_y0, [$box yMax] / double($dbu))}]
  } else {
    set band_y1 [expr {max($band_y1, [$box yMin] / double($dbu))}]
  }
}
set band_y0 [expr {$band_y0 + 1.0}]
set band_y1 [expr {$band_y1 - 1.0}]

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

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  lappend port_names [$bterm getName]
}
set port_names [bit_order $port_names]

# EAST EDGE
# Records of banks 0 and 1 south of the APB pins and of banks 2 and 3 north of them,
# on M4 and M6 in turn so that 600 pins fit the band.
set east {}
foreach group {rec0_ rec1_ {apb_ pclk} rec2_ rec3_} {
  foreach name $port_names {
    foreach prefix $group {
      if {[string match $prefix* $name]} { lappend east $name }
    }
  }
}
set step [expr {($band_y1 - $band_y0) / [llength $east]}]
# Each layer takes every second pin, so one pitch of the coarser layer (M6) is the
# closest step that keeps a free track between pins on one layer.
set coarse_pitch [expr {[[$tech findLayer M6] getPitch] / double($dbu)}]
if {$step < $coarse_pitch} {
  utl::error FLW 51 "[llength $east] east pins do not fit [format %.1f [expr {$band_y1 - $band_y0}]] um"
}
set y [expr {$band_y0 + $step / 2}]
set layers {M4 M6}
set index 0
foreach name $east {
  place_edge_pin $name [lindex $layers [expr {$index % 2}]] [expr {$die_width - $pin_length / 2}] $y
  set y [expr {$y + $step}]
  incr index
}

# WEST EDGE
# Reset and test pins, centred on the band
set west {}
foreach name $port_names {
  if {[regexp {^(rst_n|scan_clk|scan_en|scan_mode|scan_in|scan_out)} $name]} { lappend west $name }
}
set step 0.96
set y [expr {($band_y0 + $band_y1) / 2 - $step * ([llength $west] - 1) / 2}]
foreach name $west {
  place_edge_pin $name M4 [expr {$pin_length / 2}] $y
  set y [expr {$y + $step}]
}

# CORE CLOCK
# The PLL drives core_clk from inside the die: a pin on M5 at the middle of the
# keep-out's north edge, two tracks clear of its routing blockage.
set keepout_box {}
set largest 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [[$blockage getBBox] getBox]
  if {double([$box dx]) * [$box dy] > $largest} {
    set largest [expr {double([$box dx]) * [$box dy]}]
    set keepout_box $box
  }
}
set layer [$tech findLayer $::env(FPC_CLOCK_PIN_LAYER)]
set width [expr {[$layer getWidth] / double($dbu)}]
set pitch [expr {[$layer getPitch] / double($dbu)}]
set tracks [[$block findTrackGrid $layer] getGridX]
set offset [expr {[lindex $tracks 0] / double($dbu)}]
set x [expr {([$keepout_box xMin] + [$keepout_box xMax]) / 2.0 / $dbu}]
set x [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
set y [expr {[$keepout_box yMax] / double($dbu) + 2 * $pitch + $pin_length / 2}]
place_pin -pin_name core_clk -layer $::env(FPC_CLOCK_PIN_LAYER) -location [list $x $y] \
  -pin_size [list $width $pin_length]
dict set placed core_clk 1

set missing {}
foreach name $port_names {
  if {![dict exists $placed $name]} { lappend missing $name }
}
if {[llength $missing] > 0} {
  utl::error FLW 52 "[llength $missing] ports have no place, such as [lrange $missing 0 4]"
}
puts "placed [dict size $placed] pins: [llength $east] east, [llength $west] west, core_clk at $x $y"
