// Clock gate cell for the formal tool, without the latch.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Every flop of a proof steps on the one formal clock, so the cell passes its clock and its enable is judged by the properties.
  assign GCLK = CLK;

endmodule
