# CLOCK ARRIVAL BEFORE THE TREE
# Read only by the placed view of the top's timing report. The top's flops stay ideal at 0.
# The bank SRAMs join a leaf above their flops and come about 20 ps later, and the partitions'
# core_clk pins are tapped their own insertion (about 66 ps) ahead of the flops. Both offsets
# are from the routed r06 at SS (runs/top_placement_timing.rst).
set_clock_latency 20 [get_pins {u_bank*.u_macro/clk u_bank*.u_macro/rclk u_bank*.u_macro/wclk}]
set_clock_latency -66 [get_pins u_port*/core_clk]
