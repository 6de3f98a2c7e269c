// Per-lane header staging and running packet CRC-32, updated over both flits of a pair in one cycle.
module fpc_lane
  import fpc_pkg::*;
#(
  parameter int NUM_VL = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       flit_pkt,
  input  logic [1:0]       flit_head,
  input  logic [1:0]       flit_tail,
  input  logic [1:0][3:0]  flit_lane,
  input  logic [1:0][4:0]  flit_index,
  input  logic [1:0][63:0] flit_word,

  output logic             tail_valid,
  output logic             tail_good,
  output logic [60:0]      tail_header0,   // kind bits 63:61 are always a head's
  output logic [63:0]      tail_header1,

  output logic             count_good,
  output logic             count_crc_err
);

  // CRC-32 MATRICES
  // The CRC is linear, so each step is written as constant rows of XOR masks.
  // Reductions of masked words come out as balanced XOR trees, where the
  // serial form would give a chain of one XOR per bit.
  function automatic logic [31:0] crc32_bit(input logic [31:0] crc, input logic data);
    return {crc[30:0], 1'b0} ^ ((crc[31] ^ data) ? PKT_CRC_POLY : 32'h0);
  endfunction

  function automatic logic [31:0][63:0] state_rows(input int bits);
    logic [31:0][63:0] rows;
    logic [31:0]       crc;
    rows = '0;
    for (int column = 0; column < 32; column++) begin
      crc = 32'h1 << column;
      for (int step = 0; step < bits; step++) begin
        crc = crc32_bit(crc, 1'b0);
      end
      for (int row = 0; row < 32; row++) begin
        rows[row][column] = crc[row];
      end
    end
    return rows;
  endfunction

  // Data bits followed by a run of zeros, which is how a flit's term is
  // carried through the flits that follow it in the same pair.
  function automatic logic [31:0][63:0] data_rows(input int bits, input int zeros);
    logic [31:0][63:0] rows;
    logic [31:0]       crc;
    rows = '0;
    for (int column = 0; column < bits; column++) begin
      crc = '0;
      for (int position = bits - 1; position >= 0; position--) begin
        crc = crc32_bit(crc, position == column);
      end
      for (int step = 0; step < zeros; step++) begin
        crc = crc32_bit(crc, 1'b0);
      end
      for (int row = 0; row < 32; row++) begin
        rows[row][column] = crc[row];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] apply_rows(input logic [31:0][63:0] rows, input logic [63:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(rows[row] & value);
    end
    return result;
  endfunction

  localparam logic [31:0][63:0] STATE32  = state_rows(32);
  localparam logic [31:0][63:0] STATE64  = state_rows(64);
  localparam logic [31:0][63:0] STATE96  = state_rows(96);
  localparam logic [31:0][63:0] STATE128 = state_rows(128);
  localparam logic [31:0][63:0] TAIL32   = data_rows(32, 0);
  localparam logic [31:0][63:0] FLIT64   = data_rows(64, 0);
  localparam logic [31:0][63:0] FLIT96   = data_rows(64, 32);
  localparam logic [31:0][63:0] FLIT128  = data_rows(64, 64);
  localparam logic [31:0]       HEAD64   = apply_rows(STATE64, {32'h0, PKT_CRC_INIT});
  localparam logic [31:0]       HEAD128  = apply_rows(STATE128, {32'h0, PKT_CRC_INIT});

  logic [31:0] lane_crc     [NUM_VL];
  logic [60:0] lane_header0 [NUM_VL];
  logic [63:0] lane_header1 [NUM_VL];

  logic        merged;
  logic [31:0] read_crc0;
  logic [31:0] read_crc1;
  logic [31:0] flit_term0;
  logic [31:0] flit_term1;
  logic [31:0] tail_term0;
  logic [31:0] tail_term1;
  logic [31:0] state_term0;
  logic [31:0] state_term1;
  logic [31:0] pair_term1;
  logic [31:0] next_crc0;
  logic [31:0] next_crc1;
  logic [31:0] check0;
  logic [31:0] check1;
  logic [3:0]  tail_lane;
  logic [60:0] read_header0;
  logic [63:0] read_header1;

  // LANE READS
  // Flit 1 continues flit 0's packet exactly when both belong to packets and
  // flit 1 is no head, because only a head or a marker can change the lane.
  assign merged = flit_pkt[0] && flit_pkt[1] && !flit_head[1];

  always_comb begin
    read_crc0 = '0;
    read_crc1 = '0;
    for (int lane = 0; lane < NUM_VL; lane++) begin
      if (flit_lane[0] == 4'(lane)) begin
        read_crc0 = lane_crc[lane];
      end
      if (flit_lane[1] == 4'(lane)) begin
        read_crc1 = lane_crc[lane];
      end
    end
  end

  // CRC UPDATE
  // The data terms do not depend on the lane state, so they are built beside
  // the lane read. Where flit 1 continues flit 0's packet, its result is taken
  // from flit 0's lane state through one matrix of 96 or 128 steps, so that
  // the loop holds a single matrix.
  assign flit_term0 = apply_rows(FLIT64, flit_word[0]);
  assign flit_term1 = apply_rows(FLIT64, flit_word[1]);
  assign tail_term0 = apply_rows(TAIL32, {32'h0, flit_word[0][63:32]}) ^ flit_word[0][31:0];
  assign tail_term1 = apply_rows(TAIL32, {32'h0, flit_word[1][63:32]}) ^ flit_word[1][31:0];

  assign state_term0 = flit_head[0] ? HEAD64 : apply_rows(STATE64, {32'h0, read_crc0});
  assign next_crc0 = state_term0 ^ flit_term0;

  always_comb begin
    if (merged && flit_head[0]) begin
      state_term1 = HEAD128;
    end else if (merged) begin
      state_term1 = apply_rows(STATE128, {32'h0, read_crc0});
    end else if (flit_head[1]) begin
      state_term1 = HEAD64;
    end else begin
      state_term1 = apply_rows(STATE64, {32'h0, read_crc1});
    end
  end

  assign pair_term1 = merged ? apply_rows(FLIT128, flit_word[0]) : 32'h0;
  assign next_crc1 = state_term1 ^ pair_term1 ^ flit_term1;

  // TAIL CHECK
  // A tail is never a head, so the check of flit 1 in a merged pair starts
  // from flit 0's lane state.
  assign check0 = apply_rows(STATE32, {32'h0, read_crc0}) ^ tail_term0;
  assign check1 = merged ? apply_rows(STATE96, {32'h0, read_crc0}) ^ apply_rows(FLIT96, flit_word[0]) ^ tail_term1
                         : apply_rows(STATE32, {32'h0, read_crc1}) ^ tail_term1;

  assign tail_valid = flit_tail[0] || flit_tail[1];
  assign tail_good = flit_tail[0] ? (check0 == 32'h0) : (check1 == 32'h0);
  assign tail_lane = flit_tail[0] ? flit_lane[0] : flit_lane[1];

  // HEADER COPY FOR THE PARSER
  // The lane's next head can be written in this same cycle, so the parser
  // takes the staging as it stands before the write.
  always_comb begin
    read_header0 = '0;
    read_header1 = '0;
    for (int lane = 0; lane < NUM_VL; lane++) begin
      if (tail_lane == 4'(lane)) begin
        read_header0 = lane_header0[lane];
        read_header1 = lane_header1[lane];
      end
    end
  end

  assign tail_header0 = read_header0;

  // A three-flit packet can bring header word 1 and its tail in one pair,
  // before word 1 reaches the staging.
  assign tail_header1 = (merged && flit_tail[1] && flit_index[0] == 5'd1) ? flit_word[0] : read_header1;

  // LANE WRITES
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_VL; lane++) begin
      if (flit_pkt[1] && flit_lane[1] == 4'(lane)) begin
        lane_crc[lane] <= next_crc1;
      end else if (flit_pkt[0] && flit_lane[0] == 4'(lane)) begin
        lane_crc[lane] <= next_crc0;
      end

      if (flit_head[1] && flit_lane[1] == 4'(lane)) begin
        lane_header0[lane] <= flit_word[1][60:0];
      end else if (flit_head[0] && flit_lane[0] == 4'(lane)) begin
        lane_header0[lane] <= flit_word[0][60:0];
      end

      if (flit_pkt[0] && flit_index[0] == 5'd1 && flit_lane[0] == 4'(lane)) begin
        lane_header1[lane] <= flit_word[0];
      end else if (flit_pkt[1] && flit_index[1] == 5'd1 && flit_lane[1] == 4'(lane)) begin
        lane_header1[lane] <= flit_word[1];
      end
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_good <= 1'b0;
      count_crc_err <= 1'b0;
    end else begin
      count_good <= tail_valid && tail_good;
      count_crc_err <= tail_valid && !tail_good;
    end
  end

  // PAIR RULES
  // Two tails never share a pair, because a tail closes the current lane.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flit_tail[0] && flit_tail[1]));
      assert (!(flit_head[0] && flit_tail[1] && merged));
    end
  end

endmodule
