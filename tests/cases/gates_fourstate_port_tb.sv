// Partition reset testbench with a watch on each SRAM wrapper's gated clocks.
module gates_fourstate_port_tb;

  fpc_port_reset_tb u_bench ();

  // WATCHES
  // Each is bound into the unit that drives the wrapper, so that it sees that unit's reset.
  bind fpc_flitbuf sram_clock_watch #(.SIGNALS(4), .PINS(2)) u_ram0_watch (
    .clk        (u_ram0.clk),
    .checking   (gates_fourstate_port_tb.u_bench.checking),
    .unit_rst_n (rst_n),
    .clocks     ({u_ram0.write_clk, u_ram0.read_clk, u_ram0.u_macro.wclk, u_ram0.u_macro.rclk})
  );

  bind fpc_flitbuf sram_clock_watch #(.SIGNALS(4), .PINS(2)) u_ram1_watch (
    .clk        (u_ram1.clk),
    .checking   (gates_fourstate_port_tb.u_bench.checking),
    .unit_rst_n (rst_n),
    .clocks     ({u_ram1.write_clk, u_ram1.read_clk, u_ram1.u_macro.wclk, u_ram1.u_macro.rclk})
  );

  final sram_clock_totals_pkg::report();

endmodule
