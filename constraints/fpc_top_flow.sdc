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
