// Reference model of the crossbar's bank selection and the four correlation banks.
//
// The crossbar's arbitration between ports is the design's own, so the model
// cannot know the exact order in which a bank takes events from different
// ports, nor the exact core time it stamps on them. The model takes each event
// when the testbench releases it and keeps every time as a window. The bench
// shapes its traffic so that order never decides an outcome: a context's
// messages come from one port at a time, an acknowledgment follows its
// message by a guard time, messages that fill a set come from one port or
// apart by the guard, and acknowledgments in an ageing run avoid the window
// in which an entry may or may not have aged. The model counts the events
// that it can see breaking these rules in "ambiguous", and the bench fails on
// them. The directed cases in which a bank sees events a cycle or two apart
// are laid out so that every order open to the crossbar gives one outcome.
// Ageing ticks sit at known core times, so an entry's life is exact once its
// stamp is, and the window of its stamp gives the window of its end.
package fpc_ref_bank_pkg;

  // COUNTER INDICES
  localparam int CNT_EVENTS     = 0;
  localparam int CNT_MESSAGES   = 1;
  localparam int CNT_ACKS       = 2;
  localparam int CNT_GAPS       = 3;
  localparam int CNT_DUPLICATES = 4;
  localparam int CNT_TABLE_FULL = 5;
  localparam int CNT_RECORDS    = 6;
  localparam int CNT_REC_DROP   = 7;
  localparam int CNT_UNMATCHED  = 8;
  localparam int CNT_AGED_OUT   = 9;
  localparam int NUM_BANK_COUNTERS   = 10;

  localparam int NUM_BANKS = 4;
  localparam int NUM_SETS  = 256;

  // An event that meets no other in the crossbar is in its bank's cycle
  // 6 cycles after its stamp. The queues can add up to 51 cycles.
  localparam int HANDLE_DELAY = 6;
  localparam int QUEUE_DELAY  = 51;

  function automatic string counter_name(int index);
    case (index)
      CNT_EVENTS:     return "EVENTS";
      CNT_MESSAGES:   return "MESSAGES";
      CNT_ACKS:       return "ACKS";
      CNT_GAPS:       return "GAPS";
      CNT_DUPLICATES: return "DUPLICATES";
      CNT_TABLE_FULL: return "TABLE_FULL";
      CNT_RECORDS:    return "RECORDS";
      CNT_REC_DROP:   return "REC_DROP";
      CNT_UNMATCHED:  return "UNMATCHED";
      CNT_AGED_OUT:   return "AGED_OUT";
      default:        return "?";
    endcase
  endfunction

  // FIELD HELPERS
  function automatic bit [1:0] bank_of(bit [9:0] context_id);
    return context_id[1:0] ^ context_id[3:2] ^ context_id[5:4] ^ context_id[7:6] ^ context_id[9:8];
  endfunction

  function automatic bit [7:0] set_of(bit [9:0] context_id, bit [15:0] tag);
    return context_id[9:2] ^ tag[7:0] ^ tag[15:8];
  endfunction

  // Event as the top receives it, with the window of its core time stamp.
  typedef struct {
    bit [159:0]  data;
    int unsigned port;
    longint      stamp_min;
    longint      stamp_max;
    bit          isolated;                  // alone on an idle crossbar, tail in a known place
    longint      released;                  // bench's core count at the LTP end
  } bank_event_t;

  function automatic bit [3:0] event_opcode(bit [159:0] data);
    return data[32 + 47 -: 4];
  endfunction

  function automatic bit [9:0] event_context(bit [159:0] data);
    return data[32 + 43 -: 10];
  endfunction

  function automatic bit [3:0] event_lane(bit [159:0] data);
    return data[32 + 59 -: 4];
  endfunction

  function automatic bit [15:0] event_tag(bit [159:0] data);
    return data[31:16];
  endfunction

  function automatic bit [15:0] event_seq(bit [159:0] data);
    return data[15:0];
  endfunction

  // Record that a bank must emit. Times are windows; everything else is exact.
  typedef struct {
    bit [15:0] tag;
    bit [9:0]  context_id;
    bit [2:0]  message_port;
    bit [2:0]  ack_port;
    bit [2:0]  message_opcode;
    bit [3:0]  ack_opcode;
    bit [3:0]  ack_lane;
    bit [15:0] ack_seq;
    longint    send_min;
    longint    send_max;
    longint    ack_min;
    longint    ack_max;
    bit        send_isolated;
    bit        ack_isolated;
    longint    send_released;
    longint    ack_released;
  } record_t;

  function automatic string record_text(record_t record);
    return $sformatf("ctx=%0d tag=0x%04h port %0d->%0d seq=0x%04h op=%0h/%0h lane=%0d send=[%0d,%0d] ack=[%0d,%0d]",
                     record.context_id, record.tag, record.message_port, record.ack_port,
                     record.ack_seq, record.message_opcode, record.ack_opcode, record.ack_lane,
                     record.send_min, record.send_max, record.ack_min, record.ack_max);
  endfunction

  // Compare a record word with an expectation. Returns an empty string on a match.
  function automatic string record_mismatch(bit [127:0] word, record_t expected);
    bit [31:0] latency = word[127:96];
    bit [31:0] send = word[95:64];
    longint    ack_time = longint'(send) + longint'(latency);
    if (word[63:48] != expected.tag)            return "tag";
    if (word[47:38] != expected.context_id)     return "context";
    if (word[37:35] != expected.message_port)   return "message port";
    if (word[34:32] != expected.ack_port)       return "acknowledgment port";
    if (word[31:29] != expected.message_opcode) return "message opcode";
    if (word[28:25] != expected.ack_opcode)     return "acknowledgment opcode";
    if (word[24:21] != expected.ack_lane)       return "acknowledgment lane";
    if (word[20:5] != expected.ack_seq)         return "acknowledgment sequence";
    if (word[4:0] != 5'd0)                      return "reserved bits";
    if (longint'(send) < expected.send_min || longint'(send) > expected.send_max) return "send time";
    if (ack_time < expected.ack_min || ack_time > expected.ack_max)                return "latency";
    return "";
  endfunction

  // OUTSTANDING ENTRY
  typedef struct {
    bit        valid;
    bit [9:0]  context_id;
    bit [15:0] tag;
    bit [2:0]  port;
    bit [2:0]  opcode;
    longint    stamp_min;
    longint    stamp_max;
    bit        isolated;
    longint    released;
  } entry_t;

  class fpc_bank_model;
    int           index;
    bit [15:0]    expected_seq [NUM_SETS];
    bit           seq_valid [NUM_SETS];
    entry_t       table_entry [NUM_SETS][2];
    longint       counters [NUM_BANK_COUNTERS];
    record_t      records [$];
    int           ambiguous;
    string        ambiguity;

    // Ageing: ticks in the cycles first_tick + k * age_period of the core
    // time, with first_tick known to a window. age_period is 0 while ageing is off.
    longint       age_period;
    longint       first_tick_min;
    longint       first_tick_max;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      foreach (expected_seq[i]) begin
        expected_seq[i] = '0;
        seq_valid[i] = 1'b0;
      end
      foreach (table_entry[i, j]) table_entry[i][j] = '{default: '0};
      foreach (counters[i]) counters[i] = 0;
      records.delete();
      ambiguous = 0;
      age_period = 0;
      first_tick_min = 0;
      first_tick_max = 0;
    endfunction

    function void flag(string text);
      ambiguous++;
      if (ambiguity == "") ambiguity = text;
    endfunction

    function int live_entries();
      int count = 0;
      foreach (table_entry[i, j]) if (table_entry[i][j].valid) count++;
      return count;
    endfunction

    // SEQUENCE CHECK
    function void check_sequence(bit [7:0] slot, bit [15:0] seq);
      bit [15:0] distance = seq - expected_seq[slot];
      if (!seq_valid[slot]) begin
        seq_valid[slot] = 1'b1;
        expected_seq[slot] = seq + 16'd1;
      end else if (distance == 16'd0) begin
        expected_seq[slot] = seq + 16'd1;
      end else if (distance < 16'd32768) begin
        counters[CNT_GAPS]++;
        expected_seq[slot] = seq + 16'd1;
      end else begin
        counters[CNT_DUPLICATES]++;
      end
    endfunction

    // AGEING
    // The first tick after an entry's cycle marks it and the next one frees
    // it. An event in a tick's own cycle still finds the entry that the tick
    // frees, and a message stored in that cycle is not marked by it.
    function longint free_tick(longint handled, longint first_tick);
      longint marked = first_tick;
      if (handled >= first_tick) marked = first_tick + ((handled - first_tick) / age_period + 1) * age_period;
      return marked + age_period;
    endfunction

    function longint handled_min(longint stamp_min);
      return stamp_min + HANDLE_DELAY;
    endfunction

    function longint handled_max(longint stamp_max, bit isolated);
      return stamp_max + HANDLE_DELAY + (isolated ? 0 : QUEUE_DELAY);
    endfunction

    function longint free_earliest(entry_t entry);
      return free_tick(handled_min(entry.stamp_min), first_tick_min);
    endfunction

    function longint free_latest(entry_t entry);
      return free_tick(handled_max(entry.stamp_max, entry.isolated), first_tick_max);
    endfunction

    // Entries whose last tick surely came before the cycle "now" are freed.
    function void expire(longint now);
      if (age_period == 0) return;
      foreach (table_entry[i, j]) begin
        if (table_entry[i][j].valid && now > free_latest(table_entry[i][j])) begin
          table_entry[i][j].valid = 1'b0;
          counters[CNT_AGED_OUT]++;
        end
      end
    endfunction

    // 1 if the entry may or may not be gone for an event in cycles low to high.
    function bit entry_uncertain(entry_t entry, longint low, longint high);
      if (age_period == 0 || !entry.valid) return 1'b0;
      return high > free_earliest(entry) && low <= free_latest(entry);
    endfunction

    // One event in the order the bank takes it.
    function void take(bank_event_t bank_event);
      bit [9:0]  context_id = event_context(bank_event.data);
      bit [15:0] tag = event_tag(bank_event.data);
      bit [3:0]  opcode = event_opcode(bank_event.data);
      bit [7:0]  set = set_of(context_id, tag);
      longint    low = handled_min(bank_event.stamp_min);
      longint    high = handled_max(bank_event.stamp_max, bank_event.isolated);
      int        way;

      expire(low);
      counters[CNT_EVENTS]++;

      // Message: sequence check, then store
      if (!opcode[3]) begin
        counters[CNT_MESSAGES]++;
        check_sequence(context_id[9:2], event_seq(bank_event.data));
        way = -1;
        for (int w = 1; w >= 0; w--) begin
          if (!table_entry[set][w].valid) way = w;
        end
        for (int w = 0; w < 2; w++) begin
          if (entry_uncertain(table_entry[set][w], low, high))
            flag($sformatf("bank %0d set %0d way %0d: a message may find the entry aged", index, set, w));
        end
        if (way < 0) begin
          counters[CNT_TABLE_FULL]++;
          return;
        end
        table_entry[set][way].valid = 1'b1;
        table_entry[set][way].context_id = context_id;
        table_entry[set][way].tag = tag;
        table_entry[set][way].port = bank_event.port[2:0];
        table_entry[set][way].opcode = opcode[2:0];
        table_entry[set][way].stamp_min = bank_event.stamp_min;
        table_entry[set][way].stamp_max = bank_event.stamp_max;
        table_entry[set][way].isolated = bank_event.isolated;
        table_entry[set][way].released = bank_event.released;
        return;
      end

      // Acknowledgment: pair with the other direction of the link, way 0 first
      counters[CNT_ACKS]++;
      for (int w = 0; w < 2; w++) begin
        entry_t entry = table_entry[set][w];
        if (entry.valid && entry.context_id == context_id && entry.tag == tag &&
            entry.port == (bank_event.port[2:0] ^ 3'd4)) begin
          record_t record;
          if (entry_uncertain(entry, low, high))
            flag($sformatf("bank %0d set %0d: acknowledgment may find its message aged", index, set));
          table_entry[set][w].valid = 1'b0;
          record.tag = tag;
          record.context_id = context_id;
          record.message_port = entry.port;
          record.ack_port = bank_event.port[2:0];
          record.message_opcode = entry.opcode;
          record.ack_opcode = opcode;
          record.ack_lane = event_lane(bank_event.data);
          record.ack_seq = event_seq(bank_event.data);
          record.send_min = entry.stamp_min;
          record.send_max = entry.stamp_max;
          record.ack_min = bank_event.stamp_min;
          record.ack_max = bank_event.stamp_max;
          record.send_isolated = entry.isolated;
          record.ack_isolated = bank_event.isolated;
          record.send_released = entry.released;
          record.ack_released = bank_event.released;
          records.push_back(record);
          counters[CNT_RECORDS]++;
          return;
        end
      end
      counters[CNT_UNMATCHED]++;
    endfunction

    // Remove the expectation that a record word matches, oldest first.
    function string accept_record(bit [127:0] word);
      string first_reason = "no record expected";
      foreach (records[i]) begin
        string reason = record_mismatch(word, records[i]);
        if (reason == "") begin
          records.delete(i);
          return "";
        end
        if (word[63:48] == records[i].tag && word[47:38] == records[i].context_id)
          first_reason = {reason, " of ", record_text(records[i])};
      end
      return first_reason;
    endfunction
  endclass

  // The four banks behind the crossbar.
  class fpc_banks_model;
    fpc_bank_model bank [NUM_BANKS];

    function new();
      for (int b = 0; b < NUM_BANKS; b++) bank[b] = new(b);
    endfunction

    function void reset();
      for (int b = 0; b < NUM_BANKS; b++) bank[b].reset();
    endfunction

    function void take(bank_event_t bank_event);
      bank[bank_of(event_context(bank_event.data))].take(bank_event);
    endfunction

    function void set_ageing(longint period, longint first_min = 0, longint first_max = 0);
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank[b].age_period = period;
        bank[b].first_tick_min = first_min;
        bank[b].first_tick_max = first_max;
      end
    endfunction

    function void expire(longint now);
      for (int b = 0; b < NUM_BANKS; b++) bank[b].expire(now);
    endfunction

    function int ambiguous();
      int total = 0;
      for (int b = 0; b < NUM_BANKS; b++) total += bank[b].ambiguous;
      return total;
    endfunction
  endclass

endpackage
