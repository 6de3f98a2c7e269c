set fpc_mode func50

# CASE ANALYSIS
# Functional operation holds the test controls off, so the test muxes pass core_clk and pclk.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off, so the flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]
# Every partition runs on rx_lo. Its view times the SerDes pins against both receive clock pins, and a case value on cfg_rate would not pass its select synchronisers, so the idle rx_hi pin is held.
set_case_analysis 0 [get_pins u_port*/rx_hi]
# The partitions' scan leg is closed in functional operation, which their view cannot show.
set_case_analysis 0 [get_pins u_port*/scan_clk]

source [file join [file dirname [info script]] fpc_top.sdc]
