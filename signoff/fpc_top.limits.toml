# fpc_top: the shared top, with eight fpc_port partitions as hardened blocks.
# The specification's limits for this level.
kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the 35,000-cell estimate of the top's own cells

[limits]
ir_drop_pct = 2.0              # static drop per rail to the partitions' pins; each partition takes 1.0, and the two add up to 3

[routing]
top_layer = "M7"               # the top's signals: M1 to M7, M7 only over partitions
top_supply_layer = "M9"        # M8 and M9 carry supply

[power]
macro_mw.fakeregfile_128x64 = 3.0   # 128x64 two-port macro
macro_mw.fakeram_256x64 = 4.0       # 256x64 macro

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
