// Glitch-free receive clock select between rx_hi, rx_lo and scan_clk.
module fpc_clkmux (
  input  logic rx_hi,
  input  logic rx_lo,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  // The assertion below disables on rst_n, which is no synchronous use.
  // verilator lint_off SYNCASYNCNET
  input  logic rst_n,      // raw block reset, asynchronous
  // verilator lint_on SYNCASYNCNET
  input  logic cfg_rate,   // 1 selects rx_lo, asynchronous
  output logic rx_clk
);

  logic hi_sync_stage1;
  logic hi_sync_stage2;
  logic lo_sync_stage1;
  logic lo_sync_stage2;
  logic hi_enable;
  logic lo_enable;
  logic hi_clk;
  logic lo_clk;
  logic scan_gated_clk;

  // SELECT SYNCHRONISERS
  // Each leg samples on the falling edge of its own clock and asks for its
  // clock only once the other leg's synchroniser shows that gate closed, so
  // the two gates are never open together. These flops stay off the scan
  // chains and take the raw reset, because the receive reset needs this clock.
  always_ff @(negedge rx_hi or negedge rst_n) begin
    if (!rst_n) begin
      hi_sync_stage1 <= 1'b0;
      hi_sync_stage2 <= 1'b0;
    end else begin
      hi_sync_stage1 <= !cfg_rate && !lo_sync_stage2;
      hi_sync_stage2 <= hi_sync_stage1;
    end
  end

  always_ff @(negedge rx_lo or negedge rst_n) begin
    if (!rst_n) begin
      lo_sync_stage1 <= 1'b0;
      lo_sync_stage2 <= 1'b0;
    end else begin
      lo_sync_stage1 <= cfg_rate && !hi_sync_stage2;
      lo_sync_stage2 <= lo_sync_stage1;
    end
  end

  // CLOCK GATES
  assign hi_enable = hi_sync_stage2 && !scan_mode;
  assign lo_enable = lo_sync_stage2 && !scan_mode;

  // The functional gates keep their test enable low, so scan_en can never
  // open them while scan_clk drives the tree.
  fpc_clkgate u_gate_hi (
    .clk_in      (rx_hi),
    .enable      (hi_enable),
    .test_enable (1'b0),
    .clk_out     (hi_clk)
  );

  fpc_clkgate u_gate_lo (
    .clk_in      (rx_lo),
    .enable      (lo_enable),
    .test_enable (1'b0),
    .clk_out     (lo_clk)
  );

  fpc_clkgate u_gate_scan (
    .clk_in      (scan_clk),
    .enable      (scan_mode),
    .test_enable (scan_en),
    .clk_out     (scan_gated_clk)
  );

  // TREE ROOT
  OR3x2_ASAP7_75t_L u_or3 (
    .A (hi_clk),
    .B (lo_clk),
    .C (scan_gated_clk),
    .Y (rx_clk)
  );

  // SELECT RULES
  // The feedback keeps the gates apart only while cfg_rate holds for a few
  // receive cycles after each change. It comes from a pclk register, which
  // changes at most once in two pclk cycles.
  gates_apart: assert property (@(posedge rx_hi) disable iff (!rst_n) !(hi_sync_stage2 && lo_sync_stage2));

endmodule
