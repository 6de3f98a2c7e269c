// Core time: a count of core_clk cycles since the end of reset.
module fpc_time (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] core_time
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_time <= '0;
    end else begin
      core_time <= core_time + 32'd1;
    end
  end

endmodule
