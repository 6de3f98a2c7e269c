set fpc_mode func50

# CASE ANALYSIS
# Functional operation holds the test controls off.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off, so the flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]
# The rx_hi leg is stopped at the OR3, because a case value on cfg_rate would not pass the select synchronisers.
set_case_analysis 0 [get_pins u_clkmux.u_or3/A]
# The scan leg is held at the OR3 too, so that no idle gate's latch is relied on to stop a clock.
set_case_analysis 0 [get_pins u_clkmux.u_or3/C]

source [file join [file dirname [info script]] fpc_port.sdc]
