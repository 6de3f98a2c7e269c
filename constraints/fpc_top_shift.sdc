set fpc_mode shift

# CASE ANALYSIS
# Scan mode puts scan_clk on the core_clk and pclk trees through the test muxes, and on every partition's receive tree.
set_case_analysis 1 [get_ports scan_mode]
# The chains shift.
set_case_analysis 1 [get_ports scan_en]
# Scan mode closes both receive gates inside every partition, which its view cannot show.
set_case_analysis 0 [get_pins u_port*/rx_hi]
# Same for the rx_lo gate.
set_case_analysis 0 [get_pins u_port*/rx_lo]

source [file join [file dirname [info script]] fpc_top.sdc]
