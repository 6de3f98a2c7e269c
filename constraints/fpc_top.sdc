# MODE
if {![info exists fpc_mode]} {
  error "fpc_top.sdc: source it from a mode file, which sets fpc_mode"
}
set ports {0 1 2 3 4 5 6 7}
switch $fpc_mode {
  func100 { set legs {hi} }
  func50  { set legs {lo} }
  shift   { set legs {} }
  flow    { set legs {hi lo} }
  default { error "fpc_top.sdc: unknown mode $fpc_mode" }
}
if {$fpc_mode eq "shift"} {
  set core_clock scan_clk
  set apb_clock scan_clk
} else {
  set core_clock core_clk
  set apb_clock pclk
}
set period [dict create core_clk 740.7 rx_hi 1280 rx_lo 2560 pclk 10000 scan_clk 10000]

# Receive clocks of each port in this mode
set receive_clocks [dict create]
foreach port $ports {
  set names {}
  foreach leg $legs {
    lappend names rx_${leg}_$port
  }
  if {$fpc_mode eq "shift"} {
    set names {scan_clk}
  }
  dict set receive_clocks $port $names
}

# CLOCKS
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
foreach port $ports {
  create_clock -name rx_hi_$port -period 1280 [get_ports rx_hi_$port]
  create_clock -name rx_lo_$port -period 2560 [get_ports rx_lo_$port]
}

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_hi_*]
set_clock_uncertainty -setup 75 [get_clocks rx_lo_*]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank memories have a typical view only, so they take 10% at every corner.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SERDES INPUTS
# Timed from the port's receive clock pin, 5% to 45% of the receive period. In shift no flit is
# captured, and the same share of scan_clk counts from its mean arrival like every other port.
foreach port $ports {
  set serdes_inputs [get_ports "sd${port}_flit\[*\] sd${port}_vld sd${port}_ltp_end sd${port}_ltp_crc\[*\] sd${port}_ltp_seq\[*\]"]
  foreach clock [dict get $receive_clocks $port] {
    set receive_period [dict get $period [regsub {_[0-7]$} $clock {}]]
    set outside [list -clock $clock]
    if {$fpc_mode eq "shift"} {
      set outside [at_mean_arrival $clock]
    }
    set_input_delay {*}$outside -add_delay -max [expr {$receive_period * 45 / 100.0}] $serdes_inputs
    set_input_delay {*}$outside -add_delay -min [expr {$receive_period * 5 / 100.0}] $serdes_inputs
  }
}

# CAPTURE RECORDS
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max 295 [get_ports {rec*_ready}]
set_input_delay {*}$outside -min 0 [get_ports {rec*_ready}]
set_output_delay {*}$outside -max 295 [get_ports {rec*_data[*] rec*_valid}]
set_output_delay {*}$outside -min 0 [get_ports {rec*_data[*] rec*_valid}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set outside [at_mean_arrival $apb_clock]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN CHAINS
# The tester drives scan_in and samples scan_out on scan_clk in every mode, and takes 10% of
# its period on each side. In shift every chain runs on scan_clk.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_share [expr {[dict get $period scan_clk] * 10 / 100.0}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $scan_share $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_share $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

if {$fpc_mode in {func100 func50}} {
  set chain_clocks [get_clocks [concat core_clk pclk {*}[dict values $receive_clocks]]]
  # In the functional modes the chains' flops run on core_clk, pclk and the receive clocks, and
  # the tester neither drives scan_in nor samples scan_out. Each scan port is therefore a
  # crossing to or from scan_clk, bounded to one scan_clk period.
  set_max_delay -ignore_clock_latency -from $scan_inputs -to $chain_clocks [dict get $period scan_clk]
  # Same bound from the chains' last flops to scan_out.
  set_max_delay -ignore_clock_latency -from $chain_clocks -to $scan_outputs [dict get $period scan_clk]
  # The tester holds scan_in still outside shift, so no hold relation exists.
  set_false_path -hold -from $scan_inputs -to $chain_clocks
  # Nothing samples scan_out outside shift.
  set_false_path -hold -from $chain_clocks -to $scan_outputs
}

# ASYNCHRONOUS INPUTS
# Both resets change at any time. Each gets a launch on its own domain's clock so that no
# endpoint is left unconstrained, and the bounds below replace the clocked relation.
set_input_delay -clock $core_clock 0 [get_ports rst_n]
set_input_delay -clock $apb_clock 0 [get_ports apb_presetn]
set resets [get_ports {rst_n apb_presetn}]
set partition_resets [get_pins u_port*/rst_n]
if {$fpc_mode eq "shift"} {
  # Scan mode bypasses the reset synchronisers, so the tester drives every register's reset
  # from the pins on scan_clk. They are bounded to one scan_clk period less the tester's share.
  set_max_delay -ignore_clock_latency -from $resets [expr {[dict get $period scan_clk] - $scan_share}]
  # The tester changes the resets only while scan_clk is stopped, so no removal relation exists.
  set_false_path -hold -from $resets
  # The partitions take rst_n on scan_clk in shift alike.
  set_max_delay -ignore_clock_latency -to $partition_resets [expr {[dict get $period scan_clk] - $scan_share}]
  # Same for the partitions' reset pins.
  set_false_path -hold -to $partition_resets
} else {
  # Both resets are asserted at any time and released through each domain's synchroniser.
  set_max_delay -ignore_clock_latency -from $resets 740.7
  # The reset synchronisers take the resets at any time, so no removal relation exists.
  set_false_path -hold -from $resets
  # The partitions synchronise rst_n inside, so their reset pins are bounded like the port.
  set_max_delay -ignore_clock_latency -to $partition_resets 740.7
  # No removal relation exists at the partitions' reset pins.
  set_false_path -hold -to $partition_resets
}

# CROSSINGS
# In shift every register runs on scan_clk, so none of these crossings exists there.
if {$fpc_mode ne "shift"} {
  set static_pins [get_pins {u_port*/cfg_en u_port*/cfg_rate u_port*/cfg_port_reset}]
  # Each port's configuration comes from pclk registers and is synchronised into the
  # partition's receive domain, so it is bounded to one period of the faster receive clock.
  set_max_delay -ignore_clock_latency -to $static_pins [dict get $period rx_hi]
  # No hold relation exists at those synchronisers.
  set_false_path -hold -to $static_pins

  # The APB completer reaches the core through a request and acknowledge handshake with
  # two-flop synchronisers. One core_clk period bounds the request and its held address and data.
  set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] 740.7
  # Same handshake, acknowledge and read data from core_clk to pclk.
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] 740.7
  # Hold is meaningless across the handshake.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
  # Same, core_clk to pclk.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

  foreach port $ports {
    set live [dict get $receive_clocks $port]
    # The partition's view times its status request, address and write data against the
    # receive clock pin, because they cross into the receive domain through a synchroniser.
    # The fields are held while st_req is high and read two receive periods after it at the
    # earliest, and st_req only has to reach its synchroniser, so the partition bounds all four
    # by one receive period. The same bound ends at its pins here, so that flat timing, which
    # runs it through them, agrees. The flow takes the faster receive clock's period.
    set held_pins [get_pins [list u_port$port/st_req u_port$port/st_addr[*] u_port$port/st_write u_port$port/st_wdata[*]]]
    set bound [tcl::mathfunc::min {*}[lmap clock $live {dict get $period [string range $clock 0 4]}]]
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $held_pins $bound
    # Hold is meaningless across that synchroniser.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $live]
  }
}
