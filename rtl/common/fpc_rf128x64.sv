// Wrapper of one 128x64 two-port register file on a single clock, each port behind its own clock gate.
module fpc_rf128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_gate_en;
  logic read_gate_en;
  logic write_clk;
  logic read_clk;

  // CLOCK GATES
  // A port that is neither written nor read keeps its words and its read data, so each
  // port's clock runs only in the cycles of its own access. The enables stay on the pins.
  assign write_gate_en = write_en;
  assign read_gate_en = read_en;

  fpc_clkgate u_write_gate (
    .clk_in      (clk),
    .enable      (write_gate_en),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  fpc_clkgate u_read_gate (
    .clk_in      (clk),
    .enable      (read_gate_en),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

  // ASSERTIONS
  write_gate_covers : assert property (@(posedge clk) write_en |-> write_gate_en);
  read_gate_covers : assert property (@(posedge clk) read_en |-> read_gate_en);

endmodule
