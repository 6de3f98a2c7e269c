// Flit buffer with free inputs, and the access and gate enables of its register files.
module flitbuf_gates_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       flit_pkt,
  input  logic [1:0]       flit_tail,
  input  logic [1:0][3:0]  flit_lane,
  input  logic [1:0][4:0]  flit_index,
  input  logic [1:0]       flit_head_pos,
  input  logic [1:0][63:0] flit_word,
  input  logic             tail_good,
  input  logic [7:0]       tail_length,
  input  logic             tail_long,
  input  logic [3:0]       cap_lane,
  input  logic             cap_arm,
  input  logic             cap_release,
  input  logic             cap_read_en,
  input  logic [3:0]       cap_read_flit
);

  fpc_flitbuf #(.NUM_VL(14)) u_flitbuf (
    .clk, .rst_n, .scan_en, .flit_pkt, .flit_tail, .flit_lane, .flit_index, .flit_head_pos, .flit_word,
    .tail_good, .tail_length, .tail_long, .cap_lane, .cap_arm, .cap_release,
    .cap_armed (), .cap_held (), .cap_held_lane (), .cap_length (), .cap_long (),
    .cap_read_en, .cap_read_flit, .cap_read_data ()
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
  logic ram0_write_covered;
  logic ram0_read_covered;
  logic ram1_write_covered;
  logic ram1_read_covered;

  assign ram0_write_covered = !u_flitbuf.u_ram0.u_macro.wen_in || u_flitbuf.u_ram0.u_write_gate.enable;
  assign ram0_read_covered = !u_flitbuf.u_ram0.u_macro.ren_in || u_flitbuf.u_ram0.u_read_gate.enable;
  assign ram1_write_covered = !u_flitbuf.u_ram1.u_macro.wen_in || u_flitbuf.u_ram1.u_write_gate.enable;
  assign ram1_read_covered = !u_flitbuf.u_ram1.u_macro.ren_in || u_flitbuf.u_ram1.u_read_gate.enable;

endmodule
