// Correlation bank: sequence check, outstanding messages and latency records.
module fpc_bank
  import fpc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // EVENTS FROM THE CROSSBAR
  input  logic           ev_valid,
  output logic           ev_ready,
  input  logic [3:0]     ev_opcode,
  input  logic [9:0]     ev_context,
  input  logic [15:0]    ev_tag,
  input  logic [15:0]    ev_seq,
  input  logic [3:0]     ev_lane,
  input  logic [2:0]     ev_port,
  input  logic [31:0]    ev_time,

  // RECORDS
  output logic [127:0]   rec_data,
  output logic           rec_valid,
  input  logic           rec_ready,

  // CONTROL AND COUNTERS
  input  logic           age_enable,
  input  logic [4:0]     age_shift,
  input  logic [3:0]     count_addr,
  output logic [31:0]    count_data
);

  // STAGE 1: INPUT REGISTER
  logic        s1_valid;
  logic [3:0]  s1_opcode;
  logic [9:0]  s1_context;
  logic [15:0] s1_tag;
  logic [15:0] s1_seq;
  logic [3:0]  s1_lane;
  logic [2:0]  s1_port;
  logic [31:0] s1_time;
  logic [7:0]  s1_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      ev_ready <= 1'b1;
      s1_valid <= ev_valid & ev_ready;
    end
  end

  always_ff @(posedge clk) begin
    s1_opcode <= ev_opcode;
    s1_context <= ev_context;
    s1_tag <= ev_tag;
    s1_seq <= ev_seq;
    s1_lane <= ev_lane;
    s1_port <= ev_port;
    s1_time <= ev_time;
    s1_set <= set_of(ev_context, ev_tag);
  end

  logic       s1_message;
  logic       s1_ack;
  logic [7:0] s1_key;                   // context within the bank

  assign s1_message = s1_valid & ~s1_opcode[3];
  assign s1_ack = s1_valid & s1_opcode[3];
  assign s1_key = s1_context[9:2];

  // STAGE 2 REGISTERS
  logic        s2_valid;
  logic        s2_message;
  logic        s2_ack;
  logic [3:0]  s2_opcode;
  logic [9:0]  s2_context;
  logic [7:0]  s2_key;
  logic [7:0]  s2_set;
  logic [15:0] s2_tag;
  logic [15:0] s2_seq;
  logic [15:0] s2_seq_next;
  logic [3:0]  s2_lane;
  logic [2:0]  s2_port;
  logic [31:0] s2_time;
  logic        s2_known;                // the context has had a message
  logic        s2_seq_bypass;           // the message ahead has this context
  logic        s2_older_seq_bypass;     // the message two ahead has this context
  logic [15:0] s2_stored;               // expected sequence read from the table
  logic        s2_next_behind;          // against the sequence after the message ahead
  logic        s2_next_equal;
  logic        s2_held_behind;          // against the value the message ahead kept
  logic        s2_held_equal;
  logic        s2_older_behind;         // against the value of the message two ahead
  logic        s2_older_equal;
  logic        s2_set_bypass;           // the event ahead has this set
  logic        s2_older_bypass;         // the event two ahead has this set

  assign s2_key = s2_context[9:2];

  logic        s3_message;
  logic [7:0]  s3_key;
  logic        s3_duplicate;
  assign s2_seq_next = s2_seq + 16'd1;

  // SEQUENCE TABLE
  // Context key k sits in word k[7:1] of u_seq<k[0]>. The table is read as
  // the bank takes the event, two cycles ahead of its check, so the writes
  // of the two messages ahead of it are forwarded in stage 2.
  logic [255:0] context_known;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  seq0_read;              // one context a word, in bits 15:0
  logic [63:0]  seq1_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]  expected_next;          // written back by the message in stage 2
  logic         s1_same_key;
  logic         s1_older_key;
  logic         ev_message;
  logic [1:0]   seq_write;
  logic [15:0]  known_row;              // one-hot key[7:4] of the message in stage 2
  logic [15:0]  known_column;           // one-hot key[3:0]

  assign s1_same_key = s2_message & (s2_key == s1_key);
  assign s1_older_key = s3_message & (s3_key == s1_key);
  assign ev_message = ev_valid & ev_ready & ~ev_opcode[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_row <= '0;
      seq_write <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        known_row[index] <= s1_message & (s1_key[7:4] == 4'(index));
      end
      seq_write[0] <= s1_message & ~s1_key[0];
      seq_write[1] <= s1_message & s1_key[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      known_column[index] <= s1_key[3:0] == 4'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_known <= '0;
    end else begin
      for (int key = 0; key < 256; key++) begin
        if (known_row[key / 16] && known_column[key % 16]) begin
          context_known[key] <= 1'b1;
        end
      end
    end
  end

  fpc_rf128x64 u_seq0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (seq_write[0]),
    .write_addr (s2_key[7:1]),
    .write_data ({48'd0, expected_next}),
    .read_en    (ev_message & ~ev_context[2]),
    .read_addr  (ev_context[9:3]),
    .read_data  (seq0_read)
  );

  fpc_rf128x64 u_seq1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (seq_write[1]),
    .write_addr (s2_key[7:1]),
    .write_data ({48'd0, expected_next}),
    .read_en    (ev_message & ev_context[2]),
    .read_addr  (ev_context[9:3]),
    .read_data  (seq1_read)
  );

  // Stage 1 compares the event with each value that stage 2 may forward to
  // it: the sequence after the message ahead, the value that message keeps
  // if it is a duplicate, and the value of the message two ahead. Stage 2
  // then only selects, which keeps the subtractions out of its loop.
  logic [15:0] expected;                // value that the message in stage 2 compares with
  logic [15:0] s3_expected;             // value written back by the message in stage 3
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] distance_next;           // only the sign is used
  logic [15:0] distance_held;
  logic [15:0] distance_older;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] next_carry;
  logic        next_equal;

  assign distance_next = s1_seq + ~s2_seq;
  assign distance_held = s1_seq - expected;
  assign distance_older = s1_seq - s3_expected;

  // The sequence equals s2_seq + 1 when s1_seq + ~s2_seq is zero. Each bit
  // of a zero sum is checked against the carry that the bit below must give,
  // so no carry chain is needed.
  assign next_carry = {s1_seq[14:0] | ~s2_seq[14:0], 1'b0};
  assign next_equal = (s1_seq ^ ~s2_seq) == next_carry;

  // STAGE 1 TO 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_message <= 1'b0;
      s2_ack <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_message <= s1_message;
      s2_ack <= s1_ack;
    end
  end

  always_ff @(posedge clk) begin
    s2_opcode <= s1_opcode;
    s2_context <= s1_context;
    s2_set <= s1_set;
    s2_tag <= s1_tag;
    s2_seq <= s1_seq;
    s2_lane <= s1_lane;
    s2_port <= s1_port;
    s2_time <= s1_time;
    s2_known <= context_known[s1_key] | s1_same_key;
    s2_seq_bypass <= s1_same_key;
    s2_older_seq_bypass <= s1_older_key;
    s2_stored <= s1_key[0] ? seq1_read[15:0] : seq0_read[15:0];
    s2_next_behind <= distance_next[15];
    s2_next_equal <= next_equal;
    s2_held_behind <= distance_held[15];
    s2_held_equal <= s1_seq == expected;
    s2_older_behind <= distance_older[15];
    s2_older_equal <= s1_seq == s3_expected;
    s2_set_bypass <= s2_valid & (s2_set == s1_set);
    s2_older_bypass <= s3_set == s1_set;
  end

  // STAGE 2: SEQUENCE CHECK
  // This is the one-cycle loop: the forwarded comparison is picked by
  // whether the message ahead was a duplicate, and the outcome is written
  // back. Only the comparison with the table's value is made here.
  logic [15:0] s4_expected;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] distance_stored;         // only the sign is used
  // verilator lint_on UNUSEDSIGNAL
  logic        behind_forward;
  logic        equal_forward;
  logic        behind;                  // the sequence is behind the expected one
  logic        equal;
  logic        duplicate;
  logic        gap;

  assign distance_stored = s2_seq - s2_stored;
  assign behind_forward = s3_duplicate ? s2_held_behind : s2_next_behind;
  assign equal_forward = s3_duplicate ? s2_held_equal : s2_next_equal;

  always_comb begin
    if (s2_seq_bypass) begin
      expected = s3_expected;
      behind = behind_forward;
      equal = equal_forward;
    end else if (s2_older_seq_bypass) begin
      expected = s4_expected;
      behind = s2_older_behind;
      equal = s2_older_equal;
    end else begin
      expected = s2_stored;
      behind = distance_stored[15];
      equal = s2_seq == s2_stored;
    end
  end

  assign duplicate = s2_message & s2_known & behind;
  assign gap = s2_message & s2_known & ~behind & ~equal;
  assign expected_next = duplicate ? expected : s2_seq_next;

  // STAGE 1: TABLE FLAGS
  // Each event updates the flags from stage 4, a cycle after an
  // acknowledgment's match, to keep the match off the flags' enables. The
  // flags of the event's set are read here and registered as they will stand
  // at the start of stage 2, after this cycle's update and tick.
  logic [7:0] s3_set;
  logic       s3_store;
  logic       s3_way;
  logic [7:0] s4_set;
  logic       s4_store;
  logic       s4_way;
  logic [1:0] s4_free;
  logic [1:0] s4_live;                  // each way's entry is valid as the free lands
  logic [1:0] s4_marked;
  logic [1:0] table_valid;
  logic [1:0] table_mark;
  logic [1:0] s2_table_valid;
  logic [1:0] s2_table_mark;
  logic       update_valid;
  logic       update_way;
  logic       age_tick;

  assign update_valid = s4_store | (|s4_free);
  assign update_way = s4_store ? s4_way : s4_free[1];

  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      if (update_valid && s4_set == s1_set && update_way == 1'(way)) begin
        s2_table_valid[way] <= s4_store;
        s2_table_mark[way] <= s4_store & age_tick;
      end else if (age_tick) begin
        s2_table_valid[way] <= table_valid[way] & ~table_mark[way];
        s2_table_mark[way] <= table_valid[way];
      end else begin
        s2_table_valid[way] <= table_valid[way];
        s2_table_mark[way] <= table_mark[way];
      end
    end
  end

  // STAGE 2: TABLE LOOKUP
  // The updates of the events in stages 3 and 4 are not in the flags yet, so
  // they are forwarded here. The free in stage 3 is known only late in the
  // cycle, from the way read data, so it clears the lookup at its last gate.
  // A tick in this cycle then acts before this event, as it does on the
  // flags: a message may take an entry that the tick frees, and an
  // acknowledgment no longer matches it.
  logic [1:0]  s3_free;
  logic [1:0]  current_valid;
  logic [1:0]  current_mark;
  logic [1:0]  ahead_valid;             // after the tick, before the free in stage 3
  logic [1:0]  ahead_mark;
  logic [1:0]  free_ahead;
  logic [1:0]  lookup_valid;
  logic [1:0]  lookup_mark;
  logic [1:0]  store_way;
  logic        table_full;
  logic [1:0]  lookup_kept_mark;        // the mark as the table holds it, see below

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (s2_set_bypass && s3_store && s3_way == 1'(way)) begin
        current_valid[way] = 1'b1;
        current_mark[way] = 1'b0;
      end else if (s2_older_bypass && s4_store && s4_way == 1'(way)) begin
        current_valid[way] = 1'b1;
        current_mark[way] = 1'b0;
      end else if (s2_older_bypass && s4_free[way]) begin
        current_valid[way] = 1'b0;
        current_mark[way] = 1'b0;
      end else begin
        current_valid[way] = s2_table_valid[way];
        current_mark[way] = s2_table_mark[way];
      end
    end
  end

  assign ahead_valid = age_tick ? current_valid & ~current_mark : current_valid;
  assign ahead_mark = age_tick ? current_valid : current_mark;
  assign free_ahead = {2{s2_set_bypass}} & s3_free;
  assign lookup_valid = ahead_valid & ~free_ahead;
  assign lookup_mark = ahead_mark & ~free_ahead;

  assign store_way[0] = s2_message & ~lookup_valid[0];
  assign store_way[1] = s2_message & lookup_valid[0] & ~lookup_valid[1];
  assign table_full = s2_message & lookup_valid[0] & lookup_valid[1];

  // A message in stage 3 is stored unmarked even when a tick in this cycle
  // marks it for the lookup, so its mark is taken as clear for the count of
  // marked entries.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      lookup_kept_mark[way] = lookup_mark[way] & ~(s2_set_bypass & s3_store & s3_way == 1'(way));
    end
  end

  // OUTSTANDING MESSAGES
  // An acknowledgment reads both ways in stage 2. A message goes to a
  // one-entry write buffer, so that its way choice, which depends on the
  // match just before it, drives no SRAM pin. The buffer is written into its
  // way in the next cycle without an acknowledgment in stage 2, which is
  // at the latest the next message's own cycle. An acknowledgment that reads
  // the set and way of the buffered message takes the buffer instead. The
  // SRAM pins are registered a cycle ahead from the same decisions.
  logic [63:0] entry_write;
  logic [63:0] way0_read;
  logic [63:0] way1_read;
  logic        pend_valid;
  logic        pend_way;
  logic [7:0]  pend_set;
  logic [63:0] pend_data;
  logic        pend_valid_next;
  logic        pend_way_next;
  logic [7:0]  pend_set_next;
  logic        pend_clk;
  logic [7:0]  way_addr;
  logic        way_write;
  logic [1:0]  way_enable;

  assign entry_write = {s2_tag, s2_time, s2_context, s2_port, s2_opcode[2:0]};
  assign pend_valid_next = s2_message ? ~table_full : s2_ack & pend_valid;
  assign pend_way_next = s2_message ? lookup_valid[0] : pend_way;
  assign pend_set_next = s2_message ? s2_set : pend_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      way_enable <= '0;
    end else begin
      pend_valid <= pend_valid_next;
      way_enable[0] <= s1_ack | (pend_valid_next & ~pend_way_next);
      way_enable[1] <= s1_ack | (pend_valid_next & pend_way_next);
    end
  end

  always_ff @(posedge clk) begin
    pend_way <= pend_way_next;
    pend_set <= pend_set_next;
    way_addr <= s1_ack ? s1_set : pend_set_next;
    way_write <= ~s1_ack;
  end

  fpc_clkgate u_pend_gate (
    .clk_in      (clk),
    .enable      (s2_message),
    .test_enable (scan_en),
    .clk_out     (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_data <= entry_write;
  end

  fpc_ram256x64 u_way0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (way_enable[0]),
    .write_en   (way_write),
    .addr       (way_addr),
    .write_data (pend_data),
    .read_data  (way0_read)
  );

  fpc_ram256x64 u_way1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (way_enable[1]),
    .write_en   (way_write),
    .addr       (way_addr),
    .write_data (pend_data),
    .read_data  (way1_read)
  );

  // STAGE 2 TO 3
  logic        s3_ack;
  logic [15:0] s3_tag;
  logic [15:0] s3_seq;
  logic [3:0]  s3_opcode;
  logic [3:0]  s3_lane;
  logic [2:0]  s3_port;
  logic [31:0] s3_time;
  logic [1:0]  s3_live;                 // entry valid when the acknowledgment compares
  logic [1:0]  s3_pend_hit;             // the way's entry is still in the write buffer
  logic [1:0]  s3_pend_pick;            // copy of s3_pend_hit for the entry selects
  logic [1:0]  s3_kept_mark;
  logic        s3_full;
  logic        s3_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_ack <= 1'b0;
      s3_message <= 1'b0;
      s3_store <= 1'b0;
      s3_full <= 1'b0;
      s3_gap <= 1'b0;
      s3_duplicate <= 1'b0;
    end else begin
      s3_ack <= s2_ack;
      s3_message <= s2_message;
      s3_store <= s2_message & ~table_full;
      s3_full <= table_full;
      s3_gap <= gap;
      s3_duplicate <= duplicate;
    end
  end

  always_ff @(posedge clk) begin
    s3_expected <= expected_next;
    s3_way <= lookup_valid[0];
    s3_kept_mark <= lookup_kept_mark;
    s3_key <= s2_key;
    s4_expected <= s3_expected;
    s3_live <= lookup_valid;
    s3_pend_hit[0] <= pend_valid & (pend_set == s2_set) & ~pend_way;
    s3_pend_hit[1] <= pend_valid & (pend_set == s2_set) & pend_way;
    s3_pend_pick[0] <= pend_valid & (pend_set == s2_set) & ~pend_way;
    s3_pend_pick[1] <= pend_valid & (pend_set == s2_set) & pend_way;
    s3_set <= s2_set;
    s3_tag <= s2_tag;
    s3_seq <= s2_seq;
    s3_opcode <= s2_opcode;
    s3_lane <= s2_lane;
    s3_port <= s2_port;
    s3_time <= s2_time;
  end

  // STAGE 3: MATCH
  // The buffer is compared beside the SRAMs, and its match is chosen after.
  // It holds in an acknowledgment's cycles, so it is the one that stage 2 saw.
  logic [1:0]  hit;
  logic [1:0]  read_hit;
  logic        pend_hit;
  logic        matched;
  logic [47:0] way0_entry;
  logic [47:0] way1_entry;

  assign read_hit[0] = (way0_read[63:48] == s3_tag) & (way0_read[5:3] == (s3_port ^ 3'd4));
  assign read_hit[1] = (way1_read[63:48] == s3_tag) & (way1_read[5:3] == (s3_port ^ 3'd4));
  assign pend_hit = (pend_data[63:48] == s3_tag) & (pend_data[5:3] == (s3_port ^ 3'd4));
  assign hit[0] = s3_ack & s3_live[0] & (s3_pend_hit[0] ? pend_hit : read_hit[0]);
  assign hit[1] = s3_ack & s3_live[1] & (s3_pend_hit[1] ? pend_hit : read_hit[1]);
  assign s3_free[0] = hit[0];
  assign s3_free[1] = hit[1] & ~hit[0];
  assign matched = hit[0] | hit[1];
  assign way0_entry = s3_pend_pick[0] ? pend_data[47:0] : way0_read[47:0];
  assign way1_entry = s3_pend_pick[1] ? pend_data[47:0] : way1_read[47:0];

  logic [9:0] aged_count;
  logic       update_live;
  logic       update_marked;

  assign update_live = s4_free[1] ? s4_live[1] : s4_live[0];
  assign update_marked = s4_free[1] ? s4_marked[1] : s4_marked[0];

  fpc_bank_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .age_enable    (age_enable),
    .age_shift     (age_shift),
    .age_tick      (age_tick),
    .read_set      (s1_set),
    .read_valid    (table_valid),
    .read_mark     (table_mark),
    .update_valid  (update_valid),
    .update_set    (s4_set),
    .update_way    (update_way),
    .update_store  (s4_store),
    .update_live   (update_live),
    .update_marked (update_marked),
    .aged_count    (aged_count)
  );

  // STAGE 3 TO 4
  // Both ways' entries are registered and picked in stage 4, to keep the
  // match off their enables.
  logic        s4_record;
  logic        s4_unmatched;
  logic [47:0] s4_way0_entry;
  logic [47:0] s4_way1_entry;
  logic        s4_pick_way1;
  logic [31:0] s4_ack_time;
  logic [15:0] s4_tag;
  logic [2:0]  s4_ack_port;
  logic [3:0]  s4_ack_opcode;
  logic [3:0]  s4_lane;
  logic [15:0] s4_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_record <= 1'b0;
      s4_unmatched <= 1'b0;
      s4_store <= 1'b0;
      s4_free <= '0;
    end else begin
      s4_record <= matched;
      s4_unmatched <= s3_ack & ~matched;
      s4_store <= s3_store;
      s4_free <= s3_free;
    end
  end

  // A tick in stage 3 ages out a marked entry before its free lands, and
  // marks a live one.
  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      s4_live[way] <= ~(age_tick & s3_kept_mark[way]);
      s4_marked[way] <= age_tick | s3_kept_mark[way];
    end
  end

  always_ff @(posedge clk) begin
    s4_way0_entry <= way0_entry;
    s4_way1_entry <= way1_entry;
    s4_pick_way1 <= ~hit[0];
    s4_ack_time <= s3_time;
    s4_tag <= s3_tag;
    s4_ack_port <= s3_port;
    s4_ack_opcode <= s3_opcode;
    s4_lane <= s3_lane;
    s4_seq <= s3_seq;
    s4_set <= s3_set;
    s4_way <= s3_way;
  end

  // STAGE 4: RECORD
  // The low half of the latency is taken here against both ways, and the way
  // is picked after. The record carries the acknowledgment's high time in
  // the latency's high half until the output register takes the difference.
  logic [47:0]  entry_read;
  logic [16:0]  latency0;               // bit 16 is the borrow
  logic [16:0]  latency1;
  logic [16:0]  latency_low;
  logic [31:0]  send_time;
  logic [127:0] record;

  assign latency0 = {1'b0, s4_ack_time[15:0]} - {1'b0, s4_way0_entry[31:16]};
  assign latency1 = {1'b0, s4_ack_time[15:0]} - {1'b0, s4_way1_entry[31:16]};
  assign latency_low = s4_pick_way1 ? latency1 : latency0;
  assign entry_read = s4_pick_way1 ? s4_way1_entry : s4_way0_entry;
  assign send_time = entry_read[47:16];
  assign record = {s4_ack_time[31:16], latency_low[15:0], send_time, s4_tag, entry_read[15:6], entry_read[5:3], s4_ack_port,
                   entry_read[2:0], s4_ack_opcode, s4_lane, s4_seq, 5'd0};

  // STAGE 5: RECORD REGISTER
  logic         s5_record;
  logic [127:0] s5_data;
  logic         s5_borrow;
  logic         s5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_record <= 1'b0;
    end else begin
      s5_record <= s4_record;
    end
  end

  fpc_clkgate u_record_gate (
    .clk_in      (clk),
    .enable      (s4_record),
    .test_enable (scan_en),
    .clk_out     (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_data <= record;
    s5_borrow <= latency_low[16];
  end

  // OUTPUT REGISTER
  // The data is loaded through a clock gate, so that rec_ready reaches the
  // gate's enable and two flops rather than 128 load selects.
  logic record_load;
  logic record_drop;
  logic output_clk;
  logic s6_drop;

  assign record_load = s5_record & (~rec_valid | rec_ready);
  assign record_drop = s5_record & rec_valid & ~rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      s6_drop <= 1'b0;
    end else begin
      rec_valid <= record_load | (rec_valid & ~rec_ready);
      s6_drop <= record_drop;
    end
  end

  fpc_clkgate u_output_gate (
    .clk_in      (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .clk_out     (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_data[127:112] <= s5_data[127:112] - s5_data[95:80] - {15'd0, s5_borrow};
    rec_data[111:0] <= s5_data[111:0];
  end

  // COUNTERS
  logic [8:0] event_flags;

  assign event_flags[0] = s1_valid;
  assign event_flags[1] = s1_message;
  assign event_flags[2] = s1_ack;
  assign event_flags[3] = s3_gap;
  assign event_flags[4] = s3_duplicate;
  assign event_flags[5] = s3_full;
  assign event_flags[6] = s4_record;
  assign event_flags[7] = s6_drop;
  assign event_flags[8] = s4_unmatched;

  fpc_bank_count u_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_flags (event_flags),
    .aged_count  (aged_count),
    .count_addr  (count_addr),
    .count_data  (count_data)
  );

  // CHECKS
  one_way_write : assert property (@(posedge clk) disable iff (!rst_n) !(store_way[0] && store_way[1]));
  one_kind : assert property (@(posedge clk) disable iff (!rst_n) !(s3_store && s3_ack));
  one_free : assert property (@(posedge clk) disable iff (!rst_n) !(s4_free[0] && s4_free[1]));

endmodule
