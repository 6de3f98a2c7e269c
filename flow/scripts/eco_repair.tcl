set block $::eco_block

# TIMING ON THE ROUTED WIRES
if {[info exists ::env(FPC_TOOL_EXTRACT_TCL)]} {
  source $::env(FPC_TOOL_EXTRACT_TCL)
}
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::fpc_extract_options]} {
  extract_parasitics {*}$::fpc_extract_options -ext_model_file $::env(RCX_RULES)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# SETUP REPAIR of the new cells alone
# Every start cell is held, and a new cell may only take another threshold voltage of its
# own footprint, so nothing moves and no wire changes. The margin is that of the flow's own
# extraction, which read about 35 ps below sign-off on this partition's first ECO.
set margin [expr {[info exists ::env(FPC_ECO_SETUP_MARGIN)] ? $::env(FPC_ECO_SETUP_MARGIN) : 0}]
set is_new [dict create]
foreach inst $::eco_new_cells {
  dict set is_new [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend held [$inst getName]
  }
}
set swapped 0
if {$setup_before < $margin} {
  set_dont_touch [get_cells $held]
  repair_timing -setup -setup_margin $margin -sequence vt_swap -match_cell_footprint -skip_cell_moves
  unset_dont_touch [get_cells $held]
  foreach inst $::eco_new_cells {
    set before [[ord::get_db] findMaster [dict get $is_new [$inst getName]]]
    if {[$inst getMaster] ne $before} {
      incr swapped
      if {[[$inst getMaster] getWidth] != [$before getWidth] || [$inst getLocation] ne [dict get $::eco_place_of [$inst getName]]} {
        utl::error FLW 240 "setup repair changed the footprint or place of [$inst getName]"
      }
    }
  }
}
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]

# The pins of a swapped cell are drawn as before; the router confirms that its wires still hold.
if {$swapped} {
  set drc_report $::env(REPORTS_DIR)/eco_repair_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {[check_wiring] || ([file exists $drc_report] && [file size $drc_report])} {
    utl::error FLW 241 "the routes break after the threshold swaps, see $drc_report"
  }
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb
eco_report "setup repair: $swapped new cells on another threshold voltage; worst setup\
  [format %.1f $setup_before] ps before and [format %.1f $setup_after] ps after,\
  hold [format %.1f $hold_before] ps and [format %.1f $hold_after] ps,\
  at the flow's extraction and a margin of $margin ps ([eco_elapsed])"

# FIGURES against the start
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { continue }
  if {![dict exists $::eco_start_places $name]} {
    incr added
    continue
  }
  lassign [dict get $::eco_start_places $name] location orient master
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set removed 0
dict for {name place} $::eco_start_places {
  if {![dict exists $present $name] && ![regexp {^(FILLER|DECAP)} [lindex $place 2]]} { incr removed }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire length]]}]
  set name [$net getName]
  set before [expr {[dict exists $::eco_start_wires $name] ? [dict get $::eco_start_wires $name] : {}}]
  if {$now ne $before} { incr rerouted }
}
eco_report "figures: cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved\
  nets_rerouted $rerouted (fill and decap cells left out)"
