// Four-state watch of the gated clocks and macro clock pins of one SRAM wrapper.
module sram_clock_watch #(
  parameter int SIGNALS = 1,
  parameter int PINS = 1
) (
  input  logic               clk,
  input  logic               checking,      // the testbench's own reset is over
  input  logic               unit_rst_n,    // reset of the unit that drives the wrapper
  input  logic [SIGNALS-1:0] clocks
);

  longint edges = 0;

  initial begin
    sram_clock_totals_pkg::wrappers++;
    sram_clock_totals_pkg::sram_pins += PINS;
    sram_clock_totals_pkg::signals += SIGNALS;
  end

  // A receive domain stays in reset for a few of its own edges after the block reset,
  // and its clock may start only then, so its flops are still unknown at the first edge.
  // Unknown clocks in that time are counted apart and do not fail the run.
  function automatic void judge(string when);
    if (!$isunknown(clocks)) return;
    if (unit_rst_n !== 1'b1) begin
      sram_clock_totals_pkg::unknown_in_reset++;
      return;
    end
    sram_clock_totals_pkg::unknown++;
    if (sram_clock_totals_pkg::unknown <= 10) begin
      $error("%m: clocks %b %s at %0.3f ns", clocks, when, $realtime / 1ns);
    end
  endfunction

  // EDGES
  // Each edge of the wrapper's clock is judged a picosecond later, once the
  // gate and the macro pins have settled in the same time step.
  always @(clk) begin
    if (checking === 1'b1) begin
      #1ps;
      if (unit_rst_n === 1'b1) begin
        if (edges == 0) sram_clock_totals_pkg::wrappers_checked++;
        edges++;
        sram_clock_totals_pkg::edges++;
      end
      judge("after a clock edge");
    end
  end

  // CHANGES between edges
  always @(clocks) begin
    if (checking === 1'b1) judge("on a change");
  end

endmodule
