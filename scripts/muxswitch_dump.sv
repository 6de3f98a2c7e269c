// Traces port 0's receive clock mux and the bench's probe copy of it.
module fpc_muxswitch_dump;

  string vcd_file;

  // The bench may write no files, so the trace is started from this second top.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "muxswitch.vcd";
    $dumpfile(vcd_file);
    $dumpvars(1, fpc_top_tb.dut.u_port0.u_clkmux);
    $dumpvars(1, fpc_top_tb.g_probe[0].u_probe);
  end

endmodule
