# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the bank SRAMs a macro tree of their own, clocked well ahead
# of their flops. Their clock pins leave the net here and join a leaf of the register tree
# once it stands (post_cts.tcl). The partitions stay on the tree as sinks with the insertion
# delay of their timing views.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![regexp $::env(FPC_SRAM_MASTERS) [$master getName]]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} { continue }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }

    set siblings {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other isInputSignal] && [string match SDF* [[$other_inst getMaster] getName]]} {
        lappend siblings [$other_inst getName]
      }
    }
    if {[llength $siblings] == 0} {
      utl::error FLW 90 "[get_full_name $pin] shares its clock net [$net getName] with no flop"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$iterm getMTerm] $siblings]
    $iterm disconnect
    puts "[get_full_name $pin] leaves [$net getName] ([llength $siblings] flops beside it)"
  }
}
if {[llength $::sram_clock_pins] != $::env(FPC_SRAM_CLOCK_PINS)} {
  utl::error FLW 91 "[llength $::sram_clock_pins] SRAM clock pins found, expected $::env(FPC_SRAM_CLOCK_PINS)"
}
