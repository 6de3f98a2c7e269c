// Reference model of one port partition, with the packets and link transfers that drive it.
package fpc_ref_port_pkg;

  // API
  //   ltp_crc14(flits) and packet_crc32(packet) give the link and packet CRCs.
  //   packet_c::build(...) makes one packet with a good or bad CRC-32.
  //   flit_scheduler_c takes packets (add, push_raw) and gives flits (next_flit, next_ltp_flits).
  //   link_c numbers LTPs (send), replays them (replay_from, resend) and gives what the tap sees (pop).
  //   port_model_c takes each LTP and flit pair that the port accepts (take_ltp, count_pair) and gives
  //   events[$], counters[] and status_read(); reset(), set_enable() and status_write() follow the inputs.

  localparam int NUM_VL       = 14;         // the partition's default, kept by the top
  localparam int LTP_FLITS    = 16;
  localparam int LTP_PAIRS    = 8;
  localparam int AHEAD_LIMIT  = 64;         // good LTPs ahead that are dropped before a resync
  localparam int FIFO_DEPTH   = 9;          // eight entries and the output register
  localparam int CAPTURE_FLITS = 16;

  // STATUS WORDS
  localparam int FLIT_PAIRS     = 0;
  localparam int LTP_GOOD       = 1;
  localparam int LTP_CRC_ERR    = 2;
  localparam int LTP_REPLAY     = 3;
  localparam int LTP_GAP        = 4;
  localparam int PKT_GOOD       = 5;
  localparam int PKT_CRC_ERR    = 6;
  localparam int PKT_FRAME_ERR  = 7;
  localparam int EV_DROP        = 8;
  localparam int EV_SENT        = 9;
  localparam int NUM_COUNTERS   = 10;
  localparam int CAP_CTRL       = 16;
  localparam int CAP_STATUS     = 17;
  localparam int CAP_INDEX      = 18;
  localparam int CAP_DATA       = 19;

  // FLIT KINDS
  localparam bit [2:0] KIND_IDLE   = 3'b000;
  localparam bit [2:0] KIND_HEAD   = 3'b001;
  localparam bit [2:0] KIND_MARKER = 3'b010;

  typedef bit [64:0] flit_t;
  typedef bit [159:0] event_t;
  typedef bit [LTP_FLITS-1:0][64:0] ltp_flits_t;

  typedef struct packed {
    ltp_flits_t flits;
    bit [13:0] crc;
    bit [7:0] seq;
  } ltp_t;

  const string COUNTER_NAMES [NUM_COUNTERS] = '{"FLIT_PAIRS", "LTP_GOOD", "LTP_CRC_ERR", "LTP_REPLAY",
    "LTP_GAP", "PKT_GOOD", "PKT_CRC_ERR", "PKT_FRAME_ERR", "EV_DROP", "EV_SENT"};

  // CRCS

  function automatic bit [13:0] ltp_crc14(ltp_flits_t flits);
    bit [13:0] crc = 14'h3fff;
    for (int index = 0; index < LTP_FLITS; index++) begin
      for (int b = 64; b >= 0; b--) begin
        bit feedback = crc[13] ^ flits[index][b];
        crc = {crc[12:0], 1'b0};
        if (feedback) crc ^= 14'h2805;
      end
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [63:0] data, int bits);
    for (int b = 63; b > 63 - bits; b--) begin
      bit feedback = crc[31] ^ data[b];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04c1_1db7;
    end
    return crc;
  endfunction

  // Covers bits 63:0 of every flit before the tail, then bits 63:32 of the tail.
  function automatic bit [31:0] packet_crc32(const ref flit_t flits[$]);
    bit [31:0] crc = 32'hffff_ffff;
    for (int index = 0; index < flits.size() - 1; index++) begin
      crc = crc32_update(crc, flits[index][63:0], 64);
    end
    crc = crc32_update(crc, flits[flits.size() - 1][63:0], 32);
    return crc;
  endfunction

  // CONTROL FLITS

  function automatic bit [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic flit_t idle_flit();
    bit [63:0] word = random_word();
    return {1'b1, KIND_IDLE, word[60:0]};
  endfunction

  function automatic flit_t marker_flit(int lane);
    bit [63:0] word = random_word();
    return {1'b1, KIND_MARKER, word[60:4], 4'(lane)};
  endfunction

  function automatic flit_t data_flit();
    return {1'b0, random_word()};
  endfunction

  // PACKETS

  class packet_c;
    flit_t flits[$];
    int lane;
    int length;
    bit long_header;

    // Lanes of NUM_VL and up and lengths under 3 are allowed for framing tests.
    static function packet_c build(int lane, int length, bit long_header, bit [3:0] opcode,
                                   bit [9:0] context_id, bit [15:0] tag, bit [15:0] seq,
                                   bit good_crc = 1'b1);
      packet_c packet = new();
      bit [63:0] word = random_word();
      bit [31:0] crc;
      packet.lane = lane;
      packet.length = length;
      packet.long_header = long_header;

      word[63:61] = KIND_HEAD;
      word[60] = long_header;
      word[59:56] = 4'(lane);
      word[55:48] = 8'(length);
      word[47:44] = opcode;
      word[43:34] = context_id;
      if (!long_header) begin
        word[33:26] = tag[7:0];
        word[25:18] = seq[7:0];
      end
      packet.flits.push_back({1'b1, word});

      for (int index = 1; index < length; index++) begin
        word = random_word();
        if (index == 1 && long_header) begin
          word[63:48] = tag;
          word[47:32] = seq;
        end
        packet.flits.push_back({1'b0, word});
      end

      if (length >= 2) begin
        crc = packet_crc32(packet.flits);
        if (!good_crc) crc ^= 32'(1) << ($urandom() % 32);
        packet.flits[length - 1][31:0] = crc;
      end
      return packet;
    endfunction
  endclass

  // FLIT SCHEDULER

  class flit_scheduler_c;
    int preempt_percent;     // chance that a head preempts an open packet
    int idle_percent;        // chance of an idle in place of the next flit
    bit starts_enabled = 1;  // 0 finishes open packets and starts no new ones

    protected packet_c waiting [16][$];
    protected packet_c open_packet [16];
    protected int open_index [16];
    protected int resume_stack [$];
    protected int current_lane = -1;
    protected flit_t raw [$];

    function void add(packet_c packet);
      waiting[packet.lane].push_back(packet);
    endfunction

    // Raw flits go out ahead of everything else, for directed sequences.
    function void push_raw(flit_t flit);
      raw.push_back(flit);
    endfunction

    function void clear_waiting(int lane);
      waiting[lane].delete();
    endfunction

    function int waiting_count(int lane);
      return waiting[lane].size();
    endfunction

    function bit all_closed();
      return current_lane < 0 && resume_stack.size() == 0 && raw.size() == 0;
    endfunction

    protected function int pick_lane();
      int lanes [$];
      if (!starts_enabled) return -1;
      for (int lane = 0; lane < 16; lane++) begin
        if (waiting[lane].size() != 0 && open_packet[lane] == null) lanes.push_back(lane);
      end
      if (lanes.size() == 0) return -1;
      return lanes[$urandom() % lanes.size()];
    endfunction

    protected function flit_t start(int lane);
      packet_c packet = waiting[lane].pop_front();
      open_packet[lane] = packet;
      open_index[lane] = 1;
      current_lane = lane;
      return packet.flits[0];
    endfunction

    protected function flit_t continue_current();
      packet_c packet = open_packet[current_lane];
      flit_t flit = packet.flits[open_index[current_lane]];
      open_index[current_lane]++;
      if (open_index[current_lane] == packet.length) begin
        open_packet[current_lane] = null;
        current_lane = -1;
      end
      return flit;
    endfunction

    function flit_t next_flit();
      int lane;
      if (raw.size() != 0) return raw.pop_front();

      // open packet, possibly preempted
      if (current_lane >= 0) begin
        if ($urandom() % 100 < preempt_percent) begin
          lane = pick_lane();
          if (lane >= 0) begin
            resume_stack.push_back(current_lane);
            return start(lane);
          end
        end
        if ($urandom() % 100 < idle_percent) return idle_flit();
        return continue_current();
      end

      // resume a preempted packet through a marker
      if (resume_stack.size() != 0) begin
        if ($urandom() % 100 < preempt_percent) begin
          lane = pick_lane();
          if (lane >= 0) return start(lane);
        end
        current_lane = resume_stack.pop_back();
        return marker_flit(current_lane);
      end

      lane = pick_lane();
      if (lane < 0 || $urandom() % 100 < idle_percent) return idle_flit();
      return start(lane);
    endfunction

    function ltp_flits_t next_ltp_flits();
      ltp_flits_t flits;
      for (int index = 0; index < LTP_FLITS; index++) flits[index] = next_flit();
      return flits;
    endfunction
  endclass

  // LINK

  // The sender's numbered LTPs and the order in which the tap sees them.
  class link_c;
    bit [7:0] next_seq;
    protected ltp_t history [256];
    protected ltp_t in_flight [$];

    function new(bit [7:0] first_seq = 8'd0);
      next_seq = first_seq;
    endfunction

    // A corrupted LTP has one flit bit or CRC bit flipped on the wire.
    protected function void put(ltp_t ltp, bit corrupt);
      if (corrupt) begin
        int position = $urandom() % (LTP_FLITS * 65 + 14);
        if (position < LTP_FLITS * 65) ltp.flits[position / 65][position % 65] ^= 1'b1;
        else ltp.crc[position - LTP_FLITS * 65] ^= 1'b1;
      end
      in_flight.push_back(ltp);
    endfunction

    function void send(flit_scheduler_c scheduler, bit corrupt = 1'b0);
      ltp_t ltp;
      ltp.flits = scheduler.next_ltp_flits();
      ltp.crc = ltp_crc14(ltp.flits);
      ltp.seq = next_seq;
      history[next_seq] = ltp;
      next_seq++;
      put(ltp, corrupt);
    endfunction

    // Go-back-N: every LTP from seq up to the newest is sent again.
    function void replay_from(bit [7:0] seq);
      for (bit [7:0] s = seq; s != next_seq; s++) put(history[s], 1'b0);
    endfunction

    function void resend(bit [7:0] seq, bit corrupt = 1'b0);
      put(history[seq], corrupt);
    endfunction

    function int pending();
      return in_flight.size();
    endfunction

    function ltp_t pop();
      return in_flight.pop_front();
    endfunction
  endclass

  // PORT MODEL

  class port_model_c;
    bit [31:0] counters [NUM_COUNTERS];
    event_t events [$];          // expected in order, without the dropped ones
    bit enabled;
    int fifo_room = -1;          // with no event taken, events that still fit; -1 if never full

    // LTP acceptance
    protected bit synced;
    protected bit [7:0] expected_seq;
    protected int ahead_run;

    // lanes
    protected int current_lane;
    protected bit lane_open [16];
    protected bit lane_damaged [16];
    protected bit framed;                 // reset and enable frame on the first sd_ltp_end, whose LTP is dropped
    protected int lane_length [16];
    protected int lane_index [16];
    protected bit [31:0] lane_crc [16];
    protected bit lane_long [16];
    protected bit [63:0] lane_word0 [16];
    protected bit [63:0] lane_word1 [16];
    protected bit [63:0] lane_flits [16][CAPTURE_FLITS];

    // capture
    protected bit armed;
    protected bit held;
    protected bit [3:0] ctrl_lane;
    protected bit [3:0] capture_lane;
    protected bit [3:0] held_lane;
    protected bit [7:0] held_length;
    protected bit held_long;
    protected bit [63:0] held_flits [CAPTURE_FLITS];
    protected bit [4:0] cap_index;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (counters[i]) counters[i] = 0;
      events.delete();
      fifo_room = -1;
      synced = 0;
      framed = 0;
      expected_seq = 0;
      ahead_run = 0;
      current_lane = -1;
      foreach (lane_open[lane]) begin
        lane_open[lane] = 0;
        lane_damaged[lane] = 0;
      end
      armed = 0;
      held = 0;
      ctrl_lane = 0;
      capture_lane = 0;
      held_lane = 0;
      held_length = 0;
      held_long = 0;
      cap_index = 0;
    endfunction

    protected function void damage_open();
      foreach (lane_open[lane]) begin
        if (lane_open[lane]) lane_damaged[lane] = 1;
      end
    endfunction

    // A disabled port is unsynchronised and its open packets are damaged.
    function void set_enable(bit value);
      if (!value) begin
        damage_open();
        synced = 0;
        framed = 0;
      end
      enabled = value;
    endfunction

    function void count_pair();
      if (enabled) counters[FLIT_PAIRS]++;
    endfunction

    function bit is_synced();
      return synced;
    endfunction

    function bit [7:0] expected();
      return expected_seq;
    endfunction

    function bit capture_held();
      return held;
    endfunction

    // LINK TRANSFER PACKETS

    function void take_ltp(ltp_t ltp);
      bit [7:0] behind;
      if (!enabled) return;
      if (!framed) begin
        framed = 1;
        return;
      end

      if (ltp_crc14(ltp.flits) != ltp.crc) begin
        counters[LTP_CRC_ERR]++;
        return;
      end

      if (synced && ltp.seq != expected_seq) begin
        behind = expected_seq - ltp.seq;
        if (behind >= 1 && behind <= 128) begin
          counters[LTP_REPLAY]++;
          if (ahead_run < AHEAD_LIMIT) ahead_run = 0;
          return;
        end
        if (ahead_run < AHEAD_LIMIT) begin
          ahead_run++;
          return;
        end
        counters[LTP_GAP]++;
        damage_open();
      end

      synced = 1;
      expected_seq = ltp.seq + 8'd1;
      ahead_run = 0;
      counters[LTP_GOOD]++;
      for (int index = 0; index < LTP_FLITS; index++) take_flit(ltp.flits[index]);
    endfunction

    // An sd_ltp_end before the eighth pair ends a misframed LTP, which counts as a bad one.
    function void take_misframed();
      if (!enabled) return;
      if (!framed) begin
        framed = 1;
        return;
      end
      counters[LTP_CRC_ERR]++;
    endfunction

    // FLITS

    protected function void frame_error();
      counters[PKT_FRAME_ERR]++;
    endfunction

    protected function void take_head(flit_t flit);
      int lane = flit[59:56];
      int length = flit[55:48];
      if (lane >= NUM_VL) begin
        frame_error();
        current_lane = -1;
        return;
      end
      current_lane = lane;

      // a head that ends an open packet and is also too short counts once
      if (lane_open[lane] || length < 3) frame_error();
      lane_open[lane] = 0;
      if (length < 3) return;
      lane_open[lane] = 1;
      lane_damaged[lane] = 0;
      lane_length[lane] = length;
      lane_index[lane] = 1;
      lane_long[lane] = flit[60];
      lane_word0[lane] = flit[63:0];
      lane_word1[lane] = '0;
      lane_flits[lane][0] = flit[63:0];
      lane_crc[lane] = crc32_update(32'hffff_ffff, flit[63:0], 64);
    endfunction

    protected function void take_data(flit_t flit);
      int lane = current_lane;
      int index;
      if (lane < 0 || !lane_open[lane]) begin
        frame_error();
        return;
      end
      index = lane_index[lane];
      if (index < CAPTURE_FLITS) lane_flits[lane][index] = flit[63:0];
      if (index == 1 && lane_long[lane]) lane_word1[lane] = flit[63:0];
      if (index < lane_length[lane] - 1) begin
        lane_crc[lane] = crc32_update(lane_crc[lane], flit[63:0], 64);
        lane_index[lane] = index + 1;
        return;
      end

      // tail
      lane_open[lane] = 0;
      if (lane_damaged[lane]) frame_error();
      else if (crc32_update(lane_crc[lane], flit[63:0], 32) != flit[31:0]) counters[PKT_CRC_ERR]++;
      else good_packet(lane);
    endfunction

    function void take_flit(flit_t flit);
      if (!flit[64]) begin
        take_data(flit);
        return;
      end
      case (flit[63:61])
        KIND_IDLE: ;
        KIND_HEAD: take_head(flit);
        KIND_MARKER: begin
          if (flit[3:0] >= NUM_VL) begin
            frame_error();
            current_lane = -1;
          end else begin
            current_lane = flit[3:0];
          end
        end
        default: frame_error();
      endcase
    endfunction

    // EVENTS AND CAPTURE

    protected function void good_packet(int lane);
      event_t event_word;
      bit [15:0] tag;
      bit [15:0] seq;
      counters[PKT_GOOD]++;

      if (lane_long[lane]) begin
        tag = lane_word1[lane][63:48];
        seq = lane_word1[lane][47:32];
      end else begin
        tag = {8'd0, lane_word0[lane][33:26]};
        seq = {8'd0, lane_word0[lane][25:18]};
      end
      event_word = {lane_word1[lane], lane_word0[lane], tag, seq};

      if (fifo_room == 0) begin
        counters[EV_DROP]++;
      end else begin
        if (fifo_room > 0) fifo_room--;
        counters[EV_SENT]++;
        events.push_back(event_word);
      end

      if (armed && !held && capture_lane == 4'(lane)) begin
        armed = 0;
        held = 1;
        held_lane = 4'(lane);
        held_length = 8'(lane_length[lane]);
        held_long = lane_long[lane];
        for (int index = 0; index < CAPTURE_FLITS; index++) held_flits[index] = lane_flits[lane][index];
      end
    endfunction

    // STATUS WORDS

    function void status_write(int address, bit [31:0] data);
      case (address)
        CAP_CTRL: begin
          ctrl_lane = data[3:0];
          if (data[9]) held = 0;
          if (data[8]) begin
            armed = 1;
            capture_lane = data[3:0];
          end
        end
        CAP_INDEX: cap_index = data[4:0];
        default: ;
      endcase
    endfunction

    function bit [31:0] status_read(int address);
      bit [3:0] flit_index = cap_index[4:1];
      if (address < NUM_COUNTERS) return counters[address];
      case (address)
        CAP_CTRL: return {28'd0, ctrl_lane};
        CAP_STATUS: return {15'd0, held_long, held_length, held ? held_lane : capture_lane, 2'd0, held, armed};
        CAP_INDEX: return {27'd0, cap_index};
        CAP_DATA: begin
          if (!held || flit_index >= held_length) return 32'd0;
          return cap_index[0] ? held_flits[flit_index][63:32] : held_flits[flit_index][31:0];
        end
        default: return 32'd0;
      endcase
    endfunction

    // Bits of a status word that the interface defines in the present state.
    function bit [31:0] status_mask(int address);
      if (address != CAP_STATUS) return 32'hffff_ffff;
      // Whether an arm made while a packet is held shows before the release, and which lane
      // the word then gives, is left open.
      if (held && armed) return 32'hffff_ff0e;
      if (held) return 32'hffff_ffff;
      return 32'hfffe_0003;
    endfunction
  endclass

endpackage
