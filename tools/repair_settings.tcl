# HOLD REPAIR
# Setup is repaired first with the flow's cell bars. Hold is then repaired with the kit's
# delay cells (HB1xp67 to HB4xp67) freed, which the bar on reduced-drive cells keeps out of
# every other step, and to the margin alone: without -hold_missed_only laypnr also pads ends
# that already meet it, which left the release 1.0 partition's SerDes capture flops 60 ps
# and more over the margin.
if {[info commands fpc_stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper fpc_stock_repair_timing_helper
  proc repair_timing_helper {args} {
    if {"-hold" ni $args} {
      fpc_stock_repair_timing_helper {*}$args -setup
    }
    if {"-setup" in $args} { return }
    set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    if {[llength $delay_cells] == 0} {
      utl::error FLW 110 "no delay cells HB*xp67 in the libraries"
    }
    unset_dont_use $delay_cells
    fpc_stock_repair_timing_helper {*}[lsearch -all -inline -not -exact $args -hold] -hold -hold_missed_only
    set_dont_use $delay_cells
  }
}
