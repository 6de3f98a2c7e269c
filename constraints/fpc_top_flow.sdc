set fpc_mode flow
source [file join [file dirname [info script]] fpc_top.sdc]

# TEST CLOCK
# scan_clk replaces every functional clock through the test muxes and the partitions' third mux leg, so it never runs beside them on a shared tree.
set_clock_groups -physically_exclusive -group scan_clk -group [get_clocks {core_clk pclk rx_hi_* rx_lo_*}]

# RECEIVE CLOCKS
foreach port {0 1 2 3 4 5 6 7} {
  # Each partition's clock mux passes one of its two receive clocks at a time.
  set_clock_groups -physically_exclusive -group rx_hi_$port -group rx_lo_$port
}

# TEST CONTROLS
# Left free here, so that the flow times both the functional and the shift paths.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay -clock core_clk 0 $test_controls
# scan_en and scan_mode settle over many scan_clk cycles. The input delay only gives them a launch, and this bound of a quarter of a scan_clk period replaces the clocked relation.
set_max_delay -from $test_controls 2500
# They have no hold relation to any clock.
set_false_path -hold -from $test_controls
# The test muxes' select is held for the whole of each mode, so scan_mode has no timed path
# through them. Without this the bound above runs down both clock trees to the SRAM clock
# pins, which have no check, and the repair would size the trees for it.
set_false_path -from [get_ports scan_mode] -through [get_pins {u_core_clk_mux.u_mux/Y u_pclk_mux.u_mux/Y}]

# SHIFT RELATION OF THE APB INPUTS
# Shift times the APB inputs against scan_clk at the registers of the pclk tree. The same
# delays on scan_clk here let hold repair see that relation, which the pclk one does not show.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -add_delay -max 5000 $apb_inputs
set_input_delay {*}$outside -add_delay -min 0 $apb_inputs

# RESET PINS OF THE PARTITIONS
# rst_n crosses the die to the far partitions with about a third of its bound left for the
# wire, and a routed trial read 7.4 ps more on those paths at sign-off than in the flow. The
# flow times them 30 ps tighter, so that placement and repair keep that margin in hand.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $partition_resets 710.7
