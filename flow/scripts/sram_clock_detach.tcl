# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives the register files a macro tree of their own, clocked well ahead of
# the flops around them. Their clock pins leave the net here and join a leaf of the register
# tree after it is built (post_cts.tcl). Each pin keeps the flops that shared its net.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} { continue }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }

    set siblings {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] getType] eq "BLOCK"} { continue }
      if {[$other isInputSignal] && [string match SDF* [[$other_inst getMaster] getName]]} {
        lappend siblings [$other_inst getName]
      }
    }
    if {[llength $siblings] == 0} {
      utl::error FLW 40 "[get_full_name $pin] shares its clock net [$net getName] with no flop"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$iterm getMTerm] $siblings]
    $iterm disconnect
    puts "[get_full_name $pin] leaves [$net getName] ([llength $siblings] flops beside it)"
  }
}
