// Top testbench with a watch on each SRAM wrapper's gated clocks, in the ports and in the banks.
module gates_fourstate_top_tb;

  fpc_top_tb u_bench ();

  // WATCHES
  // Each is bound into the unit that drives the wrapper, so that it sees that unit's reset.
  bind fpc_flitbuf sram_clock_watch #(.SIGNALS(4), .PINS(2)) u_ram0_watch (
    .clk        (u_ram0.clk),
    .checking   (gates_fourstate_top_tb.u_bench.checking),
    .unit_rst_n (rst_n),
    .clocks     ({u_ram0.write_clk, u_ram0.read_clk, u_ram0.u_macro.wclk, u_ram0.u_macro.rclk})
  );

  bind fpc_flitbuf sram_clock_watch #(.SIGNALS(4), .PINS(2)) u_ram1_watch (
    .clk        (u_ram1.clk),
    .checking   (gates_fourstate_top_tb.u_bench.checking),
    .unit_rst_n (rst_n),
    .clocks     ({u_ram1.write_clk, u_ram1.read_clk, u_ram1.u_macro.wclk, u_ram1.u_macro.rclk})
  );

  bind fpc_bank sram_clock_watch #(.SIGNALS(4), .PINS(2)) u_seq0_watch (
    .clk        (u_seq0.clk),
    .checking   (gates_fourstate_top_tb.u_bench.checking),
    .unit_rst_n (rst_n),
    .clocks     ({u_seq0.write_clk, u_seq0.read_clk, u_seq0.u_macro.wclk, u_seq0.u_macro.rclk})
  );

  bind fpc_bank sram_clock_watch #(.SIGNALS(4), .PINS(2)) u_seq1_watch (
    .clk        (u_seq1.clk),
    .checking   (gates_fourstate_top_tb.u_bench.checking),
    .unit_rst_n (rst_n),
    .clocks     ({u_seq1.write_clk, u_seq1.read_clk, u_seq1.u_macro.wclk, u_seq1.u_macro.rclk})
  );

  bind fpc_bank sram_clock_watch #(.SIGNALS(2), .PINS(1)) u_way0_watch (
    .clk        (u_way0.clk),
    .checking   (gates_fourstate_top_tb.u_bench.checking),
    .unit_rst_n (rst_n),
    .clocks     ({u_way0.ram_clk, u_way0.u_macro.clk})
  );

  bind fpc_bank sram_clock_watch #(.SIGNALS(2), .PINS(1)) u_way1_watch (
    .clk        (u_way1.clk),
    .checking   (gates_fourstate_top_tb.u_bench.checking),
    .unit_rst_n (rst_n),
    .clocks     ({u_way1.ram_clk, u_way1.u_macro.clk})
  );

  final sram_clock_totals_pkg::report();

endmodule
