set fpc_mode flow
source [file join [file dirname [info script]] fpc_port.sdc]

# RECEIVE TREE
# Only one of the three mux legs is open at a time, so paths between them on the shared tree are
# not real. The groups also drop the bound between the two select synchronisers, which the
# sign-off modes keep.
set_clock_groups -physically_exclusive -group rx_hi -group rx_lo -group scan_clk
# The groups leave the rx_hi and rx_lo maximum delays of the common file in force, and those
# would time rx_hi flops against scan_out[1]'s rx_lo budget. False paths outrank them.
foreach from {rx_hi rx_lo scan_clk} {
  foreach to {rx_hi rx_lo scan_clk} {
    if {$from ne $to} {
      set_false_path -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# TEST CONTROLS
# Left free here, so that the flow times both the functional and the shift paths.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay -clock core_clk 0 $test_controls
# scan_en and scan_mode settle over many scan_clk cycles. The input delay only gives them a launch,
# and this bound of a quarter of a scan_clk period replaces the clocked relation.
set_max_delay -from $test_controls 2500
# They have no hold relation to any clock.
set_false_path -hold -from $test_controls
