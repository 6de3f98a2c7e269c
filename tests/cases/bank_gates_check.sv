// Correlation bank with free inputs, and the access and gate enables of its four SRAMs.
module bank_gates_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ev_valid,
  input  logic [3:0]  ev_opcode,
  input  logic [9:0]  ev_context,
  input  logic [15:0] ev_tag,
  input  logic [15:0] ev_seq,
  input  logic [3:0]  ev_lane,
  input  logic [2:0]  ev_port,
  input  logic [31:0] ev_time,
  input  logic        rec_ready,
  input  logic        age_enable,
  input  logic [4:0]  age_shift,
  input  logic [3:0]  count_addr
);

  fpc_bank u_bank (
    .clk, .rst_n, .scan_en, .ev_valid, .ev_ready (), .ev_opcode, .ev_context, .ev_tag, .ev_seq,
    .ev_lane, .ev_port, .ev_time, .rec_data (), .rec_valid (), .rec_ready,
    .age_enable, .age_shift, .count_addr, .count_data ()
  );

  // RESET FIRST
  logic started = 1'b0;
  logic reset_first;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_first = started || !rst_n;

  // GATE ENABLES
  // The macro's enable pin is the access, and the gate cell's enable pin is
  // what opens its clock. The script turns each wire below into an assertion.
  logic seq0_write_covered;
  logic seq0_read_covered;
  logic seq1_write_covered;
  logic seq1_read_covered;
  logic way0_covered;
  logic way1_covered;

  assign seq0_write_covered = !u_bank.u_seq0.u_macro.wen_in || u_bank.u_seq0.u_write_gate.enable;
  assign seq0_read_covered = !u_bank.u_seq0.u_macro.ren_in || u_bank.u_seq0.u_read_gate.enable;
  assign seq1_write_covered = !u_bank.u_seq1.u_macro.wen_in || u_bank.u_seq1.u_write_gate.enable;
  assign seq1_read_covered = !u_bank.u_seq1.u_macro.ren_in || u_bank.u_seq1.u_read_gate.enable;
  assign way0_covered = !u_bank.u_way0.u_macro.ce_in || u_bank.u_way0.u_gate.enable;
  assign way1_covered = !u_bank.u_way1.u_macro.ce_in || u_bank.u_way1.u_gate.enable;

endmodule
