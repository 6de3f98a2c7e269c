set fpc_mode flow
source [file join [file dirname [info script]] fpc_port.sdc]

# SHIFT ON THE CORE_CLK PIN
# The common file puts scan_clk on the core_clk pin too in this mode, so paths between the
# core side and the receive tree are one clock here, and their hold is repaired for shift.
# core_clk and scan_clk never run on the core_clk pin at once.
set_false_path -from [get_clocks core_clk] -to [get_clocks scan_clk]
# Same, scan_clk to core_clk.
set_false_path -from [get_clocks scan_clk] -to [get_clocks core_clk]

# The events and status ports keep their core_clk budgets on scan_clk too, so that hold into
# the receive tree's status registers is repaired for shift.
set outside [lreplace [at_mean_arrival core_clk] 1 1 scan_clk]
set_input_delay {*}$outside -add_delay -max 296 $core_inputs
set_input_delay {*}$outside -add_delay -min 0 $core_inputs
set_output_delay {*}$outside -add_delay -max 296 $core_outputs
set_output_delay {*}$outside -add_delay -min 0 $core_outputs

# RECEIVE TREE
# Only one of the three mux legs is open at a time, so paths between them on the shared tree are
# not real. The groups also drop the bound between the two select synchronisers, which the
# sign-off modes keep.
set_clock_groups -physically_exclusive -group rx_hi -group rx_lo -group scan_clk
# The groups leave the rx_hi and rx_lo maximum delays of the common file in force, and those
# would time rx_hi flops against the scan ports' rx_lo budgets. False paths outrank them.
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
