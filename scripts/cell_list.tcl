read_db $::env(FPC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.2f [expr {double($value) / $::dbu}]
  }
}

# INSTANCES
# One line a cell: its box, the net on its first input, the net on its output, that net's
# pin box and the blocks it reaches, all in um.
set out [open $::env(FPC_CELLS) w]
puts $out [join {name master class x0 y0 x1 y1 input net net_x0 net_y0 net_x1 net_y1 blocks} "\t"]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [[$iterm getNet] getName]
      break
    }
  }
  set net_fields [list "" "" "" "" "" ""]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set reached {}
    foreach other [$net getITerms] {
      set other_master [[$other getInst] getMaster]
      if {[$other_master getType] eq "BLOCK"} {
        lappend reached [$other_master getName]
      }
    }
    set net_fields [list [$net getName] {*}[microns [$net getTermBBox]] [join [lsort -unique $reached] ,]]
    break
  }
  puts $out [join [list [$inst getName] [$master getName] [$master getType] \
    {*}[microns [$inst getBBox]] $input {*}$net_fields] "\t"]
}
close $out
puts "[llength [$block getInsts]] instances written to $::env(FPC_CELLS)"
