// Correlation bank: sequence check, outstanding messages and latency records.
module fpc_bank
  import fpc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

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
  logic        s2_set_bypass;           // the event ahead has this set
  logic        s2_older_bypass;         // the event two ahead has this set

  assign s2_key = s2_context[9:2];
  assign s2_seq_next = s2_seq + 16'd1;

  // SEQUENCE TABLE
  // Context key k sits in word k[7:1] of u_seq<k[0]>. The read in stage 1
  // misses the write of the message in stage 2, which stage 2 then forwards.
  logic [255:0] context_known;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  seq0_read;              // one context a word, in bits 15:0
  logic [63:0]  seq1_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]  expected_next;          // written back by the message in stage 2
  logic         s1_same_key;

  assign s1_same_key = s2_message & (s2_key == s1_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_known <= '0;
    end else if (s2_message) begin
      context_known[s2_key] <= 1'b1;
    end
  end

  fpc_rf128x64 u_seq0 (
    .clk        (clk),
    .write_en   (s2_message & ~s2_key[0]),
    .write_addr (s2_key[7:1]),
    .write_data ({48'd0, expected_next}),
    .read_en    (s1_message & ~s1_key[0]),
    .read_addr  (s1_key[7:1]),
    .read_data  (seq0_read)
  );

  fpc_rf128x64 u_seq1 (
    .clk        (clk),
    .write_en   (s2_message & s2_key[0]),
    .write_addr (s2_key[7:1]),
    .write_data ({48'd0, expected_next}),
    .read_en    (s1_message & s1_key[0]),
    .read_addr  (s1_key[7:1]),
    .read_data  (seq1_read)
  );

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
    s2_set_bypass <= s2_valid & (s2_set == s1_set);
    s2_older_bypass <= s3_set == s1_set;
  end

  // STAGE 2: SEQUENCE CHECK
  // This is the one-cycle loop: read or forwarded value, compare, increment
  // and write back. Both subtractions start at once and the forwarding select
  // comes last.
  logic [15:0] s3_expected;             // value written back by the event in stage 3
  logic [15:0] stored_expected;
  logic [15:0] expected;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] distance_stored;         // only the sign is used
  logic [15:0] distance_forward;
  // verilator lint_on UNUSEDSIGNAL
  logic        behind;                  // the sequence is behind the expected one
  logic        equal;
  logic        duplicate;
  logic        gap;

  assign stored_expected = s2_key[0] ? seq1_read[15:0] : seq0_read[15:0];
  assign distance_stored = s2_seq - stored_expected;
  assign distance_forward = s2_seq - s3_expected;
  assign expected = s2_seq_bypass ? s3_expected : stored_expected;
  assign behind = s2_seq_bypass ? distance_forward[15] : distance_stored[15];
  assign equal = s2_seq_bypass ? s2_seq == s3_expected : s2_seq == stored_expected;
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
  logic       s4_aged;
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
  // cycle, from the way read data. A tick in this cycle then acts before this
  // event, as it does on the flags: a message may take an entry that the
  // tick frees, and an acknowledgment no longer matches it.
  logic [1:0]  s3_free;
  logic [1:0]  current_valid;
  logic [1:0]  current_mark;
  logic [1:0]  lookup_valid;
  logic [1:0]  lookup_mark;
  logic [1:0]  store_way;
  logic        table_full;
  logic        store_aged;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (s2_set_bypass && s3_store && s3_way == 1'(way)) begin
        current_valid[way] = 1'b1;
        current_mark[way] = 1'b0;
      end else if (s2_set_bypass && s3_free[way]) begin
        current_valid[way] = 1'b0;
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

  assign lookup_valid = age_tick ? current_valid & ~current_mark : current_valid;
  assign lookup_mark = age_tick ? current_valid : current_mark;

  assign store_way[0] = s2_message & ~lookup_valid[0];
  assign store_way[1] = s2_message & lookup_valid[0] & ~lookup_valid[1];
  assign table_full = s2_message & lookup_valid[0] & lookup_valid[1];
  assign store_aged = (store_way[0] & lookup_mark[0]) | (store_way[1] & lookup_mark[1]);

  // OUTSTANDING MESSAGES
  // An acknowledgment reads both ways in stage 2. A message goes to a
  // one-entry write buffer, so that its way choice, which depends on the
  // match just before it, drives no SRAM pin. The buffer is written into its
  // way in the next cycle without an acknowledgment in stage 2, which is
  // at the latest the next message's own cycle. An acknowledgment that reads
  // the set and way of the buffered message takes the buffer instead.
  logic [63:0] entry_write;
  logic [63:0] way0_read;
  logic [63:0] way1_read;
  logic        pend_valid;
  logic        pend_way;
  logic [7:0]  pend_set;
  logic [63:0] pend_data;
  logic [7:0]  way_addr;

  assign entry_write = {s2_tag, s2_time, s2_context, s2_port, s2_opcode[2:0]};
  assign way_addr = s2_ack ? s2_set : pend_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (s2_message) begin
      pend_valid <= ~table_full;
    end else if (!s2_ack) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_message) begin
      pend_way <= lookup_valid[0];
      pend_set <= s2_set;
      pend_data <= entry_write;
    end
  end

  fpc_ram256x64 u_way0 (
    .clk        (clk),
    .enable     (s2_ack | (pend_valid & ~pend_way)),
    .write_en   (~s2_ack),
    .addr       (way_addr),
    .write_data (pend_data),
    .read_data  (way0_read)
  );

  fpc_ram256x64 u_way1 (
    .clk        (clk),
    .enable     (s2_ack | (pend_valid & pend_way)),
    .write_en   (~s2_ack),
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
  logic        s3_aged;
  logic        s3_full;
  logic        s3_gap;
  logic        s3_duplicate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_ack <= 1'b0;
      s3_store <= 1'b0;
      s3_full <= 1'b0;
      s3_gap <= 1'b0;
      s3_duplicate <= 1'b0;
    end else begin
      s3_ack <= s2_ack;
      s3_store <= s2_message & ~table_full;
      s3_full <= table_full;
      s3_gap <= gap;
      s3_duplicate <= duplicate;
    end
  end

  always_ff @(posedge clk) begin
    s3_expected <= expected_next;
    s3_way <= lookup_valid[0];
    s3_aged <= store_aged;
    s3_live <= lookup_valid;
    s3_pend_hit[0] <= pend_valid & (pend_set == s2_set) & ~pend_way;
    s3_pend_hit[1] <= pend_valid & (pend_set == s2_set) & pend_way;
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
  logic [47:0] entry_read;

  assign read_hit[0] = (way0_read[63:48] == s3_tag) & (way0_read[5:3] == (s3_port ^ 3'd4));
  assign read_hit[1] = (way1_read[63:48] == s3_tag) & (way1_read[5:3] == (s3_port ^ 3'd4));
  assign pend_hit = (pend_data[63:48] == s3_tag) & (pend_data[5:3] == (s3_port ^ 3'd4));
  assign hit[0] = s3_ack & s3_live[0] & (s3_pend_hit[0] ? pend_hit : read_hit[0]);
  assign hit[1] = s3_ack & s3_live[1] & (s3_pend_hit[1] ? pend_hit : read_hit[1]);
  assign s3_free[0] = hit[0];
  assign s3_free[1] = hit[1] & ~hit[0];
  assign matched = hit[0] | hit[1];
  assign way0_entry = s3_pend_hit[0] ? pend_data[47:0] : way0_read[47:0];
  assign way1_entry = s3_pend_hit[1] ? pend_data[47:0] : way1_read[47:0];
  assign entry_read = hit[0] ? way0_entry : way1_entry;

  logic [1:0] aged_count;

  fpc_bank_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .age_enable   (age_enable),
    .age_shift    (age_shift),
    .age_tick     (age_tick),
    .read_set     (s1_set),
    .read_valid   (table_valid),
    .read_mark    (table_mark),
    .update_valid (update_valid),
    .update_set   (s4_set),
    .update_way   (update_way),
    .update_store (s4_store),
    .update_aged  (s4_aged),
    .aged_count   (aged_count)
  );

  // STAGE 3 TO 4
  logic        s4_record;
  logic        s4_unmatched;
  logic [31:0] s4_send_time;
  logic [9:0]  s4_context;
  logic [2:0]  s4_message_port;
  logic [2:0]  s4_message_opcode;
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

  always_ff @(posedge clk) begin
    s4_send_time <= entry_read[47:16];
    s4_context <= entry_read[15:6];
    s4_message_port <= entry_read[5:3];
    s4_message_opcode <= entry_read[2:0];
    s4_ack_time <= s3_time;
    s4_tag <= s3_tag;
    s4_ack_port <= s3_port;
    s4_ack_opcode <= s3_opcode;
    s4_lane <= s3_lane;
    s4_seq <= s3_seq;
    s4_set <= s3_set;
    s4_way <= s3_way;
    s4_aged <= s3_aged & ~age_tick;     // a tick clears the marks that the last sweep counted
  end

  // STAGE 4: RECORD
  logic [31:0]  latency;
  logic [127:0] record;
  logic         record_load;
  logic         record_drop;

  assign latency = s4_ack_time - s4_send_time;
  assign record = {latency, s4_send_time, s4_tag, s4_context, s4_message_port, s4_ack_port,
                   s4_message_opcode, s4_ack_opcode, s4_lane, s4_seq, 5'd0};
  assign record_load = s4_record & (~rec_valid | rec_ready);
  assign record_drop = s4_record & rec_valid & ~rec_ready;

  logic s5_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      s5_drop <= 1'b0;
    end else begin
      rec_valid <= record_load | (rec_valid & ~rec_ready);
      s5_drop <= record_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      rec_data <= record;
    end
  end

  // COUNTERS
  logic [9:0][1:0] increment;

  assign increment[0] = {1'b0, s1_valid};
  assign increment[1] = {1'b0, s1_message};
  assign increment[2] = {1'b0, s1_ack};
  assign increment[3] = {1'b0, s3_gap};
  assign increment[4] = {1'b0, s3_duplicate};
  assign increment[5] = {1'b0, s3_full};
  assign increment[6] = {1'b0, s4_record};
  assign increment[7] = {1'b0, s5_drop};
  assign increment[8] = {1'b0, s4_unmatched};
  assign increment[9] = aged_count;

  fpc_bank_count u_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .increment  (increment),
    .count_addr (count_addr),
    .count_data (count_data)
  );

  // CHECKS
  one_way_write : assert property (@(posedge clk) disable iff (!rst_n) !(store_way[0] && store_way[1]));
  one_kind : assert property (@(posedge clk) disable iff (!rst_n) !(s3_store && s3_ack));

endmodule
