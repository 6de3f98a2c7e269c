# MODE
if {![info exists fpc_mode]} {
  error "fpc_port.sdc: source it from a mode file, which sets fpc_mode"
}
switch $fpc_mode {
  func100 { set receive_clocks {rx_hi} }
  func50  { set receive_clocks {rx_lo} }
  shift   { set receive_clocks {scan_clk} }
  flow    { set receive_clocks {rx_hi rx_lo scan_clk} }
  default { error "fpc_port.sdc: unknown mode $fpc_mode" }
}
# In shift the top's clock-root test mux drives the core_clk pin with scan_clk, so the core
# side runs at scan_clk's 10 ns there, on the same edges as the receive tree.
if {$fpc_mode eq "shift"} {
  set core_period 10000
  set core_setup_uncertainty 300
} else {
  set core_period 740.7
  set core_setup_uncertainty 20
}
set period [dict create core_clk $core_period rx_hi 1280 rx_lo 2560 scan_clk 10000]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_hi -period 1280 [get_ports rx_hi]
create_clock -name rx_lo -period 2560 [get_ports rx_lo]
# In shift the top's one scan_clk drives both pins. The sign-off modes name the core_clk pin's
# clock core_clk; the flow, which times every mode in one session, adds scan_clk to that pin.
# The timing views leave scan_clk on its own pin, or their core-side arcs would start at the
# scan_clk pin, ahead of the test mux and the tree that clock the core side at the top.
if {$fpc_mode eq "flow" && !([info exists view_clocks] && $view_clocks)} {
  create_clock -name scan_clk -period 10000 -add [get_ports {scan_clk core_clk}]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_hi]
set_clock_uncertainty -setup 75 [get_clocks rx_lo]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take 10% at every corner.
set typical_only [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVERS AND LOADS
# The variant that writes the timing views leaves drivers out, because the model would count
# the clock port's driver into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SERDES INPUTS
# Timed from the receive clock pin. The top's window of 5% to 45% of the period is widened by
# 20 ps on each side for the top's buffers on the flit and clock nets.
set serdes_inputs [get_ports {sd_flit[*] sd_vld sd_ltp_end sd_ltp_crc[*] sd_ltp_seq[*]}]
foreach clock $receive_clocks {
  set receive_period [dict get $period $clock]
  set_input_delay -clock $clock -add_delay -max [expr {$receive_period * 45 / 100.0 + 20}] $serdes_inputs
  set_input_delay -clock $clock -add_delay -min [expr {$receive_period * 5 / 100.0 - 20}] $serdes_inputs
}

# EVENTS AND STATUS
# The top takes 40% of the core_clk cycle on each side, counted from the mean clock arrival.
set core_inputs [get_ports {ev_ready st_addr[*] st_write st_wdata[*] st_req}]
set core_outputs [get_ports {ev_data[*] ev_valid st_ack st_rdata[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 296 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 296 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# SCAN CHAINS
# Chain 1 runs on the receive tree. Chain 0 starts on the core_clk tree and crosses to the
# receive tree through a lockup latch, so its input is timed on core_clk and its output on the
# receive clocks. The top's scan nets cross the die, so the top takes 60% of the period on
# each side.
set share [expr {[dict get $period core_clk] * 60 / 100.0}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $share [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
foreach clock $receive_clocks {
  set share [expr {[dict get $period $clock] * 60 / 100.0}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -add_delay -max $share [get_ports {scan_in[1]}]
  set_input_delay {*}$outside -add_delay -min 0 [get_ports {scan_in[1]}]
  set_output_delay {*}$outside -add_delay -max $share [get_ports {scan_out[0] scan_out[1]}]
  set_output_delay {*}$outside -add_delay -min 0 [get_ports {scan_out[0] scan_out[1]}]
}

# ASYNCHRONOUS INPUTS
# These inputs change at any time. Each gets a launch on core_clk so that no endpoint is left
# unconstrained, and the bounds below replace the clocked relation.
set static_inputs [get_ports {cfg_en cfg_rate cfg_port_reset}]
set_input_delay -clock core_clk 0 [get_ports {cfg_en cfg_rate cfg_port_reset rst_n}]
# Configuration comes from pclk registers at the top and enters two-flop synchronisers, so it
# is bounded to one core_clk period instead of being timed to a clock.
set_max_delay -ignore_clock_latency -from $static_inputs 740.7
# Synchroniser inputs have no hold relation to the capturing clock.
set_false_path -hold -from $static_inputs

# rst_n is asserted at any time and released through each domain's synchroniser.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 740.7
# The reset synchronisers take rst_n at any time, so no removal relation exists.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# In shift both trees run on the top's one scan_clk, so every path between them is timed as
# a single clock, for setup and hold, and no crossing exception applies.
if {$fpc_mode ne "shift"} {
  # Event FIFO pointers, the status handshake and the data that they qualify cross between
  # core_clk and the receive tree through two-flop synchronisers. One core_clk period keeps the
  # Gray pointer bits within a cycle of each other.
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $receive_clocks] 740.7
  # Same crossings, receive tree to core_clk.
  set_max_delay -ignore_clock_latency -from [get_clocks $receive_clocks] -to [get_clocks core_clk] 740.7
  # Hold is meaningless across these synchronised crossings.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $receive_clocks]
  # Same, receive tree to core_clk.
  set_false_path -hold -from [get_clocks $receive_clocks] -to [get_clocks core_clk]

  # The status address, write flag and write data are held while st_req is high, and the
  # receive side reads them only after st_req has passed its two-flop synchroniser, at least
  # two receive periods later. One receive period bounds them in place of the core_clk period.
  # st_req itself only has to reach its synchroniser, so the same bound serves it.
  set held_inputs [get_ports {st_req st_addr[*] st_write st_wdata[*]}]
  foreach clock [lsearch -all -inline -not -exact $receive_clocks scan_clk] {
    set_max_delay -ignore_clock_latency -from $held_inputs -to [get_clocks $clock] [dict get $period $clock]
  }
}

# Each mux gate's enable is synchronised on its own clock's falling edge and waits for the other
# gate to close, so the two receive clocks meet only at these synchronisers.
set_max_delay -ignore_clock_latency -from [get_clocks rx_lo] -to [get_clocks rx_hi] 1280
# Same synchronisers, rx_hi to rx_lo.
set_max_delay -ignore_clock_latency -from [get_clocks rx_hi] -to [get_clocks rx_lo] 1280
# Hold is meaningless across the select synchronisers.
set_false_path -hold -from [get_clocks rx_lo] -to [get_clocks rx_hi]
# Same, rx_hi to rx_lo.
set_false_path -hold -from [get_clocks rx_hi] -to [get_clocks rx_lo]
