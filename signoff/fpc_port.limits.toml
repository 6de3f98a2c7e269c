# fpc_port: the port partition (one hardened block, eight copies).
# The specification's limits for this level. Port budgets of the partition
# follow from the top's and stand in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 72000                  # ceiling: twice the 36,000-cell estimate

[limits]
ir_drop_pct = 0.5              # static drop per rail inside the partition; the top takes 2.5, and the two add up to 3

[routing]
top_layer = "M6"               # partitions route on M1 to M6
top_supply_layer = "M6"

# Macro power is added to what the kit's Liberty charges, so that static drop takes every
# 128x64 two-port macro at 3 mW or more. With its clocks gated on access, the least charged
# one draws 1.19 mW at TT under the partition's workload.
[power]
macro_mw.fakeregfile_128x64 = 1.9

# Clocks. Names are the partition's SDC clock names or its ports.
# In shift the top drives the core_clk pin with scan_clk through its clock-root test mux, so
# both trees of the partition run on one 100 MHz scan clock there.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan_clk at the core_clk pin
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["func100", "func50"]
period_ns = 0.7407             # 1.35 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_hi*"]
modes = ["func100", "func50", "shift"]
period_ns = 1.28               # 781.25 MHz
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["rx_lo*"]
modes = ["func100", "func50", "shift"]
period_ns = 2.56               # 390.625 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func100", "func50", "shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.300]
