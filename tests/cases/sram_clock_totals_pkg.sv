// Totals of the SRAM clock watches of one four-state run.
package sram_clock_totals_pkg;

  int wrappers = 0;                     // wrappers watched
  int wrappers_checked = 0;             // wrappers with at least one edge judged
  int sram_pins = 0;                    // macro clock pins behind the watched gates
  int signals = 0;                      // gated clocks and macro pins watched
  longint edges = 0;                    // wrapper clock edges judged
  int unknown = 0;                      // judgements with an unknown clock
  int unknown_in_reset = 0;             // the same while the driving unit was still in reset

  function automatic void report();
    $display("FIGURE gate_wrappers %0d", wrappers);
    $display("FIGURE gate_wrappers_checked %0d", wrappers_checked);
    $display("FIGURE gate_sram_pins %0d", sram_pins);
    $display("FIGURE gate_signals %0d", signals);
    $display("FIGURE gate_edges_checked %0d", edges);
    $display("FIGURE gate_unknown %0d", unknown);
    $display("FIGURE gate_unknown_in_unit_reset %0d", unknown_in_reset);
  endfunction

endpackage
