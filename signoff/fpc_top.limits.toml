# fpc_top: the shared top, with eight fpc_port partitions as hardened blocks.
# The specification's limits for this level.
kind = "block"
kit = "asap7"
cells = 110000                 # ceiling on the top's own cells: about 69,000 at the first full pass, with the
                               # outstanding tables' age flags and the context valid flops; twice that
                               # is past the 110,000 cells that one sign-off level fits on this machine

[limits]
ir_drop_pct = 2.5              # static drop per rail to the partitions' pins; each partition takes 0.5, and the two add up to 3

[routing]
top_layer = "M7"               # the top's signals: M1 to M7, M7 only over partitions
top_supply_layer = "M9"        # M8 and M9 carry supply

# Macro power is added to what the kit's Liberty charges, so that static drop takes every
# 128x64 two-port macro at 3 mW or more and every 256x64 macro at 4 mW or more. With their
# clocks gated on access, the least charged of each draws 0.82 mW at TT under the workload.
[power]
macro_mw.fakeregfile_128x64 = 2.3
macro_mw.fakeram_256x64 = 3.3

# Clocks. Names are SDC clock names (= top ports).
[[timing.clock]]
name = ["core_clk"]
modes = ["func100", "func50", "shift"]
period_ns = 0.7407             # 1.35 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_hi*"]
modes = ["func100", "func50", "shift"]
period_ns = 1.28               # 781.25 MHz, 100G receive
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["rx_lo*"]
modes = ["func100", "func50", "shift"]
period_ns = 2.56               # 390.625 MHz, 50G receive
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["pclk"]
modes = ["func100", "func50", "shift"]
period_ns = 10.0               # 100 MHz APB
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func100", "func50", "shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.300]

# Port budgets, functional modes. Shift-mode and scan-port budgets, drivers
# and loads stand in the project's configuration.
[[timing.port]]
name = ["sd*"]                 # SerDes flit bus and LTP sideband, against its receive clock
modes = ["func100", "func50"]
input_pct = [5, 45]            # 64 to 576 ps at 100G, 128 to 1152 ps at 50G
against = "pin"                # the SerDes launches on the clock that arrives with the data

[[timing.port]]
name = ["rec*"]                # latency records to the capture engine, core_clk
modes = ["func100", "func50"]
output_ns = [0.0, 0.295]
input_ns = [0.0, 0.295]        # rec*_ready

[[timing.port]]
name = ["apb_*"]               # APB, pclk
modes = ["func100", "func50"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Outline: partitions at the starting 62% utilization give 79.1 x 118.4 um each, and a die of
# 2 x 118.4 um plus the 67 um of band and edge strips, 303.8 um high at 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 147700                   # 486.1 x 303.8 um

# Throughput: every port at 100G with 3-flit packets (workload run).
[[goal]]
figure = "bench_event_rate_meps"   # events accepted by the banks, M events/s
min = 4150

[[goal]]
figure = "bench_event_drops"       # events lost before a bank in that run
max = 0

# Mux switch check: 100G to 50G to 100G on every port, both inputs running.
[[goal]]
figure = "bench_min_mux_pulse_ps"  # shortest mux output pulse, over the runs
min = 576

[[goal]]
figure = "bench_max_mux_switch_cycles"   # longest switch, in rx_lo cycles
max = 8
