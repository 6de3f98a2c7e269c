// Link transfer packet check beside a mutant copy on the same inputs, with their outputs compared.
// The mutant sets gap_pending at every good LTP ahead of the expected number, where the
// check sets it only at the 64th in a row (top control mutant 108 in u_port3).
module ltp_ahead_mutant_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_en,
  input  logic [129:0] sd_flit,
  input  logic         sd_vld,
  input  logic         sd_ltp_end,
  input  logic [13:0]  sd_ltp_crc,
  input  logic [7:0]   sd_ltp_seq
);

  logic [136:0] patched_out;
  logic [136:0] mutant_out;

  fpc_ltp u_patched (
    .clk, .rst_n, .cfg_en, .sd_flit, .sd_vld, .sd_ltp_end, .sd_ltp_crc, .sd_ltp_seq,
    .pair_valid    (patched_out[0]),
    .pair_data     (patched_out[130:1]),
    .pair_damage   (patched_out[131]),
    .count_pair    (patched_out[132]),
    .count_good    (patched_out[133]),
    .count_crc_err (patched_out[134]),
    .count_replay  (patched_out[135]),
    .count_gap     (patched_out[136])
  );

  fpc_ltp_mutant u_mutant (
    .clk, .rst_n, .cfg_en, .sd_flit, .sd_vld, .sd_ltp_end, .sd_ltp_crc, .sd_ltp_seq,
    .pair_valid    (mutant_out[0]),
    .pair_data     (mutant_out[130:1]),
    .pair_damage   (mutant_out[131]),
    .count_pair    (mutant_out[132]),
    .count_good    (mutant_out[133]),
    .count_crc_err (mutant_out[134]),
    .count_replay  (mutant_out[135]),
    .count_gap     (mutant_out[136])
  );

  // RESET FIRST
  logic started = 1'b0;
  logic reset_first;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_first = started || !rst_n;

  // SAME STATE
  // Every register but gap_pending, in a fixed order for both copies
  `define LTP_STATE(copy) { \
    copy.u_en_sync.stage1, copy.u_en_sync.stage2, copy.in_vld, copy.in_flit, copy.in_end, copy.in_crc, \
    copy.in_seq, copy.framed, copy.pair_index, copy.crc, copy.outage_cut, copy.idle_run, \
    copy.hold[0], copy.hold[1], copy.hold[2], copy.hold[3], copy.hold[4], copy.hold[5], copy.hold[6], \
    copy.hold[7], copy.synced, copy.ahead_run, copy.outage_wait, copy.expected, \
    copy.release_active, copy.release_index, copy.release_resync, copy.damage_pending, \
    copy.count_good, copy.count_crc_err, copy.count_replay, copy.count_gap}

  logic same_state;

  assign same_state = `LTP_STATE(u_patched) == `LTP_STATE(u_mutant);

  `undef LTP_STATE

  // Both copies power up in the same state, because the reset cycle can write
  // the hold buffer, which has no reset, from the power-up state.
  logic same_start;

  assign same_start = started || (same_state && u_patched.gap_pending == u_mutant.gap_pending);

  // INDUCTION INVARIANT
  // The copies differ only in a mutant gap_pending at 1 while synced is 1. Every
  // reader of gap_pending (held, release, replay and resync) ignores it while
  // synced is 1, and synced falls only with gap_pending cleared in both (reset,
  // disable, outage) or set in both (the 64th LTP ahead).
  logic pending_match;

  assign pending_match = u_patched.gap_pending == u_mutant.gap_pending
                         || (u_patched.synced && !u_patched.gap_pending && u_mutant.gap_pending);

  // OUTPUTS
  // One assertion, so that the prover takes the invariant and the outputs
  // together as a single inductive property.
  logic same_outputs;
  logic equivalent;

  assign same_outputs = patched_out == mutant_out;
  assign equivalent = same_state && pending_match && same_outputs;

endmodule
