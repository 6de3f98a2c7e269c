set fpc_mode shift

# CASE ANALYSIS
# Scan mode puts scan_clk on the receive tree through the third gate.
set_case_analysis 1 [get_ports scan_mode]
# The chains shift.
set_case_analysis 1 [get_ports scan_en]
# Scan mode closes the rx_hi gate. The leg is also held at the OR3, so that no idle gate's latch is relied on to stop a clock.
set_case_analysis 0 [get_pins u_clkmux.u_or3/A]
# Same for the rx_lo leg.
set_case_analysis 0 [get_pins u_clkmux.u_or3/B]

source [file join [file dirname [info script]] fpc_port.sdc]
