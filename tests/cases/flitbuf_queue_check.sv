// Lane tracking and flit buffer of one port, with the write queue's reachable cases as properties.
module flitbuf_queue_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [129:0] pair_data,
  input  logic         pair_damage,
  input  logic         tail_good,
  input  logic [7:0]   tail_length,
  input  logic         tail_long,
  input  logic [3:0]   cap_lane,
  input  logic         cap_arm,
  input  logic         cap_release,
  input  logic         cap_read_en,
  input  logic [3:0]   cap_read_flit
);

  logic [1:0]       flit_pkt;
  logic [1:0]       flit_head;
  logic [1:0]       flit_tail;
  logic [1:0][3:0]  flit_lane;
  logic [1:0][4:0]  flit_index;
  logic [1:0]       flit_head_pos;
  logic [1:0][63:0] flit_word;
  logic [1:0]       frame_errors;

  fpc_vl #(.NUM_VL(14)) u_vl (
    .clk, .rst_n, .pair_valid, .pair_data, .pair_damage,
    .flit_pkt, .flit_head, .flit_tail, .flit_lane, .flit_index, .flit_head_pos, .flit_word, .frame_errors
  );

  fpc_flitbuf #(.NUM_VL(14)) u_flitbuf (
    .clk, .rst_n, .scan_en (1'b0), .flit_pkt, .flit_tail, .flit_lane, .flit_index, .flit_head_pos, .flit_word,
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

  // PROPERTIES
  // The formal front end cannot read the wrappers' concurrent assertions, so
  // the RTL is read without assertions and the script turns each wire below
  // into one. The flit buffer's own write rule is among them.
  logic checking;
  logic sram0_write_rule;
  logic sram1_write_rule;
  logic sram0_lone_flit0;
  logic sram1_lone_flit0;
  logic sram1_never_waits;

  assign checking = started && rst_n;

  assign sram0_write_rule = !checking || !(u_flitbuf.pend_valid[0] && u_flitbuf.want0[0] && u_flitbuf.want1[0]);
  assign sram1_write_rule = !checking || !(u_flitbuf.pend_valid[1] && u_flitbuf.want0[1] && u_flitbuf.want1[1]);

  // A waiting entry comes only from a pair whose second flit is a head in
  // SRAM 1, and the next written flit 0 then goes to SRAM 0. So no entry ever
  // waits beside a lone flit 0 for its own SRAM.
  assign sram0_lone_flit0 = !checking || !(u_flitbuf.pend_valid[0] && u_flitbuf.want0[0] && !u_flitbuf.want1[0]);
  assign sram1_lone_flit0 = !checking || !(u_flitbuf.pend_valid[1] && u_flitbuf.want0[1] && !u_flitbuf.want1[1]);

  // Expected to fail, since an entry does wait in SRAM 1
  assign sram1_never_waits = !checking || !u_flitbuf.pend_valid[1];

endmodule
