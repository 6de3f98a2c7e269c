// RAM wrapper whose gate opens on odd addresses only.
module fpc_ram256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gate_en;
  logic ram_clk;

  // CLOCK GATE
  // An idle RAM keeps its words and its read data, so its clock runs only when it is enabled.
  // The enable stays on the pin.
  assign gate_en = enable & addr[0];

  fpc_clkgate u_gate (
    .clk_in      (clk),
    .enable      (gate_en),
    .test_enable (scan_en),
    .clk_out     (ram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // ASSERTIONS
  gate_covers : assert property (@(posedge clk) enable |-> gate_en);

endmodule
