read_db $::env(FPC_DB)
set block [ord::get_db_block]

# HOLD BUFFERS BY WHAT THEY FEED
# Each chain of hold buffers is followed to its first other load, which is told by its pin
# (SI, D, RESETN) or by master type and pin.
set loads [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} { continue }
  incr total
  set cell $inst
  set kind "none"
  for {set hop 0} {$hop < 100} {incr hop} {
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { break }
    set next ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
      } else {
        lappend pins [regsub {^CORE:(SI|D|RESETN)$} "[[$load getMaster] getType]:[[$iterm getMTerm] getName]" {\1}]
      }
    }
    if {$next ne "" && ![llength $pins]} {
      set cell $next
      continue
    }
    set kind [join [lsort -unique $pins] ,]
    if {[llength [$net getBTerms]]} { append kind " and a port" }
    break
  }
  if {[string match BLOCK:* $kind]} { set kind "SRAM or partition pin" }
  dict incr loads $kind
}
puts "HOLD buffers $total"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $loads] {
  if {$count >= 20} { puts "HOLD $count $kind" }
}
