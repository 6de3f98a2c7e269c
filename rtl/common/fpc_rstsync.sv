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

  // The reset pin drives the domain directly during scan, so test patterns control it.
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
