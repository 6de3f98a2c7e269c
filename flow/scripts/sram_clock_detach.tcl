# SRAM CLOCK GATES OFF THE TREE
# Every SRAM clock pin is driven by a clock gate of its own. The tree builder would treat the
# gates as sinks of the register tree and give each SRAM a one-sink tree below its gate, clocked
# apart from the flops around it. The gates' clock inputs leave the net here and join the tree
# after it is built (post_cts.tcl), one level above the leaf of the nearest flop on their clock.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![regexp $::env(FPC_SRAM_MASTERS) [$master getName]]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} { continue }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 92 "[get_full_name $pin] is not connected"
    }

    # the gate that drives the pin, alone on its net
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 93 "[get_full_name $pin] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      utl::error FLW 94 "[$net getName] drives more than the SRAM pin [get_full_name $pin]"
    }

    set gate_clock [$gate findITerm CLK]
    set clock_net [$gate_clock getNet]
    set siblings {}
    foreach other [$clock_net getITerms] {
      set other_inst [$other getInst]
      if {[$other isInputSignal] && [string match SDF* [[$other_inst getMaster] getName]]} {
        lappend siblings [$other_inst getName]
      }
    }
    if {[llength $siblings] == 0} {
      utl::error FLW 90 "[$gate getName] shares its clock net [$clock_net getName] with no flop"
    }
    lappend ::sram_clock_gates [list [$gate getName] [$inst getName] [$iterm getMTerm] $siblings]
    $gate_clock disconnect
    puts "[$gate getName] of [get_full_name $pin] leaves [$clock_net getName] ([llength $siblings] flops beside it)"
  }
}
if {[llength $::sram_clock_gates] != $::env(FPC_SRAM_CLOCK_PINS)} {
  utl::error FLW 91 "[llength $::sram_clock_gates] gated SRAM clock pins found, expected $::env(FPC_SRAM_CLOCK_PINS)"
}
