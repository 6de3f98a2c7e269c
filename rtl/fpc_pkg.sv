// Shared sizes and field positions of the fabric packet correlator.
package fpc_pkg;

  // FLITS AND LINK TRANSFER PACKETS
  localparam int FLIT_BITS      = 65;
  localparam int PAIR_BITS      = 2 * FLIT_BITS;
  localparam int LTP_PAIRS      = 8;
  localparam int LTP_CRC_BITS   = 14;
  localparam int LTP_SEQ_BITS   = 8;
  localparam logic [13:0] LTP_CRC_POLY = 14'h2805;
  localparam logic [13:0] LTP_CRC_INIT = 14'h3fff;
  localparam int REPLAY_WINDOW  = 64;         // good LTPs ahead before a resync

  // CONTROL FLIT KINDS (bits 63:61 with bit 64 set)
  localparam logic [2:0] KIND_IDLE   = 3'b000;
  localparam logic [2:0] KIND_HEAD   = 3'b001;
  localparam logic [2:0] KIND_MARKER = 3'b010;

  // HEADER WORD 0
  localparam int H0_LONG     = 60;
  localparam int H0_LANE_LSB = 56;            // 59:56
  localparam int H0_LEN_LSB  = 48;            // 55:48
  localparam int H0_OP_LSB   = 44;            // 47:44, bit 47 marks an acknowledgment
  localparam int H0_CTX_LSB  = 34;            // 43:34
  localparam int H0_TAG_LSB  = 26;            // 33:26
  localparam int H0_SEQ_LSB  = 18;            // 25:18

  // HEADER WORD 1
  localparam int H1_TAG_LSB  = 48;            // 63:48
  localparam int H1_SEQ_LSB  = 32;            // 47:32

  // PACKET CRC-32
  localparam logic [31:0] PKT_CRC_POLY = 32'h04c1_1db7;
  localparam logic [31:0] PKT_CRC_INIT = 32'hffff_ffff;
  localparam int MIN_LENGTH  = 3;
  localparam int BUF_FLITS   = 16;            // leading flits kept per packet
  localparam int BUF_SLOTS   = 16;            // eight-word slots per SRAM

  // EVENT
  localparam int EV_BITS     = 160;
  localparam int EV_SEQ_LSB  = 0;             // 15:0
  localparam int EV_TAG_LSB  = 16;            // 31:16
  localparam int EV_H0_LSB   = 32;            // 95:32
  localparam int EV_H1_LSB   = 96;            // 159:96
  localparam int EV_FIFO_DEPTH = 8;

  // STATUS WORDS
  localparam logic [5:0] ST_FLIT_PAIRS    = 6'd0;
  localparam logic [5:0] ST_LTP_GOOD      = 6'd1;
  localparam logic [5:0] ST_LTP_CRC_ERR   = 6'd2;
  localparam logic [5:0] ST_LTP_REPLAY    = 6'd3;
  localparam logic [5:0] ST_LTP_GAP       = 6'd4;
  localparam logic [5:0] ST_PKT_GOOD      = 6'd5;
  localparam logic [5:0] ST_PKT_CRC_ERR   = 6'd6;
  localparam logic [5:0] ST_PKT_FRAME_ERR = 6'd7;
  localparam logic [5:0] ST_EV_DROP       = 6'd8;
  localparam logic [5:0] ST_EV_SENT       = 6'd9;
  localparam logic [5:0] ST_CAP_CTRL      = 6'd16;
  localparam logic [5:0] ST_CAP_STATUS    = 6'd17;
  localparam logic [5:0] ST_CAP_INDEX     = 6'd18;
  localparam logic [5:0] ST_CAP_DATA      = 6'd19;

  // TOP
  localparam int NUM_PORTS   = 8;
  localparam int NUM_BANKS   = 4;
  localparam int CTX_BITS    = 10;
  localparam int TAG_BITS    = 16;
  localparam int SEQ_BITS    = 16;
  localparam int TIME_BITS   = 32;
  localparam int REC_BITS    = 128;
  localparam int STATUS_TIMEOUT = 1024;       // core cycles before pslverr
  localparam logic [31:0] FPC_ID = 32'h4650_4301;

  // Bank of a context: XOR fold of its ten bits.
  function automatic logic [1:0] bank_of(input logic [9:0] context_id);
    return context_id[1:0] ^ context_id[3:2] ^ context_id[5:4] ^ context_id[7:6] ^ context_id[9:8];
  endfunction

  // Outstanding-table set of a message or acknowledgment. Bits 1:0 of the
  // context are the bank's own and take no part.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [7:0] set_of(input logic [9:0] context_id, input logic [15:0] tag);
    return context_id[9:2] ^ tag[7:0] ^ tag[15:8];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

endpackage
