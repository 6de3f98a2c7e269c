// Link transfer packet check: CRC-14, hold buffer and go-back-N release of the expected sequence.
module fpc_ltp
  import fpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_en,          // asynchronous level

  input  logic [129:0] sd_flit,
  input  logic         sd_vld,
  input  logic         sd_ltp_end,
  input  logic [13:0]  sd_ltp_crc,
  input  logic [7:0]   sd_ltp_seq,

  output logic         pair_valid,
  output logic [129:0] pair_data,
  output logic         pair_damage,     // open packets may have lost flits before this pair

  output logic         count_pair,
  output logic         count_good,
  output logic         count_crc_err,
  output logic         count_replay,
  output logic         count_gap
);

  // CRC-14 MATRIX
  // Each CRC bit after a pair is the XOR of a constant set of state and pair
  // bits. Written as masked reductions, these build as balanced trees.
  function automatic logic [13:0] crc14_bit(input logic [13:0] crc, input logic data);
    return {crc[12:0], 1'b0} ^ ((crc[13] ^ data) ? LTP_CRC_POLY : 14'h0);
  endfunction

  // Columns 0 to 129 are pair bits and 130 to 143 the state. Flit 0 is sent
  // first and each flit with its bit 64 first.
  function automatic logic [13:0][143:0] crc14_rows();
    logic [13:0][143:0] rows;
    logic [143:0]       unit;
    logic [129:0]       order;
    logic [13:0]        crc;
    rows = '0;
    for (int column = 0; column < 144; column++) begin
      unit = 144'(1) << column;
      order = {unit[64:0], unit[129:65]};
      crc = unit[143:130];
      for (int position = 129; position >= 0; position--) begin
        crc = crc14_bit(crc, order[position]);
      end
      for (int row = 0; row < 14; row++) begin
        rows[row][column] = crc[row];
      end
    end
    return rows;
  endfunction

  localparam logic [13:0][143:0] CRC14_ROWS = crc14_rows();

  logic         enabled;

  logic [129:0] in_flit;
  logic         in_vld;
  logic         in_end;
  logic [13:0]  in_crc;
  logic [7:0]   in_seq;
  logic         in_take;

  logic         framed;
  logic [2:0]   pair_index;
  logic [13:0]  crc;
  logic [13:0]  crc_next;
  logic [129:0] hold [LTP_PAIRS];

  logic         ltp_done;
  logic         ltp_good;
  logic [7:0]   seq_behind;
  logic         seq_match;
  logic         seq_replay;
  logic         synced;
  logic         gap_pending;
  logic [7:0]   expected;
  logic [5:0]   ahead_run;
  logic         release_ltp;
  logic         replay_ltp;
  logic         ahead_ltp;
  logic         resync_ltp;

  logic         release_active;
  logic [2:0]   release_index;
  logic         release_resync;
  logic         damage_pending;

  // ENABLE
  fpc_sync u_en_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cfg_en),
    .data_out (enabled)
  );

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_vld <= 1'b0;
    end else begin
      in_vld <= sd_vld;
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= sd_flit;
    in_end <= sd_ltp_end;
    in_crc <= sd_ltp_crc;
    in_seq <= sd_ltp_seq;
  end

  assign in_take = in_vld && enabled;
  assign count_pair = in_take;

  // FRAMING AND CRC-14
  // After a reset or a disable the port waits for an LTP end before it frames,
  // so a partly seen LTP is dropped without a count. An end at any other pair
  // than the eighth, or an eighth pair without one, makes a bad LTP.
  always_comb begin
    for (int row = 0; row < 14; row++) begin
      crc_next[row] = ^(CRC14_ROWS[row] & {crc, in_flit});
    end
  end
  assign ltp_done = in_take && framed && (in_end || pair_index == 3'(LTP_PAIRS - 1));
  assign ltp_good = in_end && pair_index == 3'(LTP_PAIRS - 1) && crc_next == in_crc;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      framed <= 1'b0;
    end else if (in_take && (!framed || ltp_done)) begin
      framed <= in_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!framed || ltp_done) begin
      pair_index <= '0;
      crc <= LTP_CRC_INIT;
    end else if (in_take) begin
      pair_index <= pair_index + 3'd1;
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < LTP_PAIRS; index++) begin
      if (in_take && framed && pair_index == 3'(index)) begin
        hold[index] <= in_flit;
      end
    end
  end

  // SEQUENCE
  // The difference expected minus number, modulo 256, is 0 for the expected
  // LTP, 1 to 128 for a replay and 129 to 255 for one ahead.
  assign seq_behind = expected - in_seq;
  assign seq_match = seq_behind == 8'd0;
  assign seq_replay = seq_behind != 8'd0 && seq_behind <= 8'd128;

  // While a resynchronisation waits, an LTP behind the old expected number is
  // still a replay, because releasing it would repeat flits already released.
  assign release_ltp = ltp_done && ltp_good && (seq_match || (!synced && !(gap_pending && seq_replay)));
  assign replay_ltp = ltp_done && ltp_good && (synced || gap_pending) && seq_replay;
  assign ahead_ltp = ltp_done && ltp_good && synced && !seq_match && !seq_replay;
  assign resync_ltp = release_ltp && gap_pending && !seq_match;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      synced <= 1'b0;
      gap_pending <= 1'b0;
      ahead_run <= '0;
    end else if (release_ltp) begin
      synced <= 1'b1;
      gap_pending <= 1'b0;
      ahead_run <= '0;
    end else if (replay_ltp) begin
      ahead_run <= '0;
    end else if (ahead_ltp) begin
      // The 64th good LTP ahead in a row gives up the expected number.
      if (ahead_run == 6'(REPLAY_WINDOW - 1)) begin
        synced <= 1'b0;
        gap_pending <= 1'b1;
        ahead_run <= '0;
      end else begin
        ahead_run <= ahead_run + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_ltp) begin
      expected <= in_seq + 8'd1;
    end
  end

  // RELEASE
  // A release starts the cycle after the LTP's last pair and takes eight
  // cycles. The next LTP writes hold entry i no earlier than the cycle in which
  // entry i is released, so one buffer serves both. A release that has started
  // runs to its end, also when the port is disabled meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_active <= 1'b0;
      release_index <= '0;
      release_resync <= 1'b0;
    end else if (release_ltp) begin
      release_active <= 1'b1;
      release_index <= '0;
      release_resync <= resync_ltp;
    end else if (release_active) begin
      release_active <= release_index != 3'(LTP_PAIRS - 1);
      release_index <= release_index + 3'd1;
    end
  end

  // DAMAGE MARKS
  // A resynchronisation marks open packets before the first pair it releases.
  // A disable marks them after the release that is running. A bad LTP marks
  // nothing, because the link replays it and the released stream stays whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      damage_pending <= 1'b0;
    end else if (!enabled) begin
      damage_pending <= 1'b1;
    end else if (!release_active) begin
      damage_pending <= 1'b0;
    end
  end

  assign pair_valid = release_active;
  assign pair_damage = (damage_pending && !release_active) || (release_resync && release_active && release_index == 3'd0);

  always_comb begin
    pair_data = '0;
    for (int index = 0; index < LTP_PAIRS; index++) begin
      if (release_index == 3'(index)) begin
        pair_data = hold[index];
      end
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_good <= 1'b0;
      count_crc_err <= 1'b0;
      count_replay <= 1'b0;
      count_gap <= 1'b0;
    end else begin
      count_good <= release_ltp;
      count_crc_err <= ltp_done && !ltp_good;
      count_replay <= replay_ltp;
      count_gap <= resync_ltp;
    end
  end

  // RELEASE RULES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(release_ltp && release_active && release_index != 3'(LTP_PAIRS - 1)));
    end
  end

endmodule
