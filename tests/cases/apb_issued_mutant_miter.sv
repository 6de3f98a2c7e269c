// APB completer beside a mutant copy on the same inputs, with their outputs compared.
// The mutant inverts the idle state's case match in the logic of port_issued alone, so it
// clears port_issued in the bank and done states and holds it in idle (top control mutant 95).
module apb_issued_mutant_miter (
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] count_data,
  input  logic [7:0]   st_ack,
  input  logic [255:0] st_rdata
);

  logic [387:0] patched_out;
  logic [387:0] mutant_out;

  fpc_apb u_patched (
    .pclk, .pclk_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .core_clk, .core_rst_n, .count_data, .st_ack, .st_rdata,
    .apb_prdata  (patched_out[31:0]),
    .apb_pready  (patched_out[32]),
    .apb_pslverr (patched_out[33]),
    .port_en     (patched_out[41:34]),
    .port_rate   (patched_out[49:42]),
    .port_reset  (patched_out[57:50]),
    .age_enable  (patched_out[58]),
    .age_shift   (patched_out[63:59]),
    .count_addr  (patched_out[67:64]),
    .st_addr     (patched_out[115:68]),
    .st_write    (patched_out[123:116]),
    .st_wdata    (patched_out[379:124]),
    .st_req      (patched_out[387:380])
  );

  fpc_apb_mutant u_mutant (
    .pclk, .pclk_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .core_clk, .core_rst_n, .count_data, .st_ack, .st_rdata,
    .apb_prdata  (mutant_out[31:0]),
    .apb_pready  (mutant_out[32]),
    .apb_pslverr (mutant_out[33]),
    .port_en     (mutant_out[41:34]),
    .port_rate   (mutant_out[49:42]),
    .port_reset  (mutant_out[57:50]),
    .age_enable  (mutant_out[58]),
    .age_shift   (mutant_out[63:59]),
    .count_addr  (mutant_out[67:64]),
    .st_addr     (mutant_out[115:68]),
    .st_write    (mutant_out[123:116]),
    .st_wdata    (mutant_out[379:124]),
    .st_req      (mutant_out[387:380])
  );

  // RESET FIRST
  logic started = 1'b0;
  logic reset_first;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  assign reset_first = started || !core_rst_n;

  // SAME STATE
  // Every register but port_issued, in a fixed order for both copies
  `define APB_STATE(copy) { \
    copy.u_sync_cmd_ack.stage1, copy.u_sync_cmd_ack.stage2, copy.age_dirty, copy.cmd_req, \
    copy.cmd_kind, copy.cmd_addr, copy.cmd_write, copy.cmd_wdata, copy.transfer_taken, \
    copy.port_en, copy.port_rate, copy.port_reset, copy.age_shift_reg, copy.age_enable_reg, \
    copy.core_wait, copy.apb_pready, copy.apb_pslverr, copy.apb_prdata, \
    copy.u_sync_cmd_req.stage1, copy.u_sync_cmd_req.stage2, copy.ack_seen, copy.status_data, \
    copy.issue_now, copy.st_req, copy.st_addr, copy.st_write, copy.st_wdata, copy.port_stuck, \
    copy.core_state, copy.cmd_ack, copy.cmd_abandoned, copy.timer, copy.count_addr, \
    copy.age_enable, copy.age_shift, copy.resp_error, copy.resp_data}

  logic same_state;

  assign same_state = `APB_STATE(u_patched) == `APB_STATE(u_mutant);

  `undef APB_STATE

  // Both copies power up in the same state. Until the first core_clk edge, which is a reset,
  // only the pclk side moves, and it reads nothing of port_issued.
  logic same_start;

  assign same_start = started || (same_state && u_patched.port_issued == u_mutant.port_issued);

  // INDUCTION INVARIANT
  // After the reset the copies differ only in the first idle cycle after a command, where the
  // check still holds port_issued from the port state and the mutant has cleared it in the
  // done state. The bank state is entered from idle, so port_issued is 0 there in both. Every
  // reader of port_issued (port_issue and port_answered) is gated by the port state, which is
  // entered from idle with port_issued at 0 in both.
  localparam logic [1:0] CORE_IDLE = 2'd0;       // codes of fpc_apb's core_state
  localparam logic [1:0] CORE_BANK = 2'd1;

  logic issued_match;

  assign issued_match = !started ? u_patched.port_issued == u_mutant.port_issued
                        : u_patched.core_state == CORE_IDLE ? !u_mutant.port_issued
                        : u_patched.port_issued == u_mutant.port_issued
                          && (u_patched.core_state != CORE_BANK || !u_patched.port_issued);

  // OUTPUTS
  // One assertion, so that the prover takes the invariant and the outputs
  // together as a single inductive property.
  logic same_outputs;
  logic equivalent;

  assign same_outputs = patched_out == mutant_out;
  assign equivalent = same_state && issued_match && same_outputs;

endmodule
