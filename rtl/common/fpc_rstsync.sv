// Reset synchroniser: asserts at once, releases after two clock edges, bypassed in scan mode.
module fpc_rstsync (
  input  logic clk,
  input  logic rst_in_n,     // asynchronous
  input  logic scan_mode,
  output logic rst_out_n     // synchronous to clk
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The reset pin drives the domain directly during scan, so test patterns control it. The
  // bypass is built from kit cells so that synthesis cannot merge the raw reset into the
  // domain's reset logic, where case analysis on scan_mode would no longer block it.
  logic func_select;

  INVx2_ASAP7_75t_L u_inv (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (stage2),
    .A2 (func_select),
    .B1 (rst_in_n),
    .B2 (scan_mode),
    .Y  (rst_out_n)
  );

endmodule
