--- a/tb/fpc_port_tb.sv
+++ b/tb/fpc_port_tb.sv
@@ -8,6 +8,9 @@
   localparam int SOFT_RESET_ACK_HI = 4;     // last core edge after cfg_port_reset that may leave st_ack at 1, 100G
   localparam int SOFT_RESET_ACK_LO = 6;     // the same at 50G
   localparam int WATCHDOG_NS  = 60000;
+  localparam int OUTAGE_WATCHDOG_NS = 150000;  // runs that end with the outage cases
+  localparam int NORMAL_QUIET = 4;          // longest run of sd_vld at 0 in normal traffic
+  localparam int OUTAGE_QUIET_LIMIT = 64;   // receive cycles that stand for any longer outage
 
   // CLOCKS AND RESET
   logic core_clk = 1'b0;
@@ -73,6 +76,7 @@
   int seed = 1;
   real core_period_ns = 0.7407;
   int errors = 0;
+  int error_limit = 30;         // +error_limit=N lets a failing run go on, to see every case
   int events_taken = 0;
   int ltps_driven = 0;
   int pairs_driven = 0;
@@ -87,6 +91,7 @@
   realtime soft_released_at = 0; // end of the last quiet soft reset
   int ready_percent = 100;      // chance of ev_ready in each core cycle
   int gap_percent = 0;          // chance of an empty receive cycle before each pair
+  int quiet_run = 0;            // receive cycles of sd_vld at 0 since the last pair driven
   bit rx_active = 1'b1;         // the model sees what is driven (port out of reset)
   bit reader_done = 1'b0;
 
@@ -126,7 +131,11 @@
   initial forever #5ns scan_clk = ~scan_clk;
 
   initial begin
-    #(WATCHDOG_NS * 1ns);
+    string name;
+    int limit_ns = WATCHDOG_NS;
+    if ($value$plusargs("test=%s", name) && (name == "gap" || name == "rate50")) limit_ns = OUTAGE_WATCHDOG_NS;
+    void'($value$plusargs("watchdog_ns=%d", limit_ns));
+    #(limit_ns * 1ns);
     fail("watchdog expired");
     finish_run();
   end
@@ -135,7 +144,7 @@
   function automatic void fail(string message);
     errors++;
     $display("%0.3f ns ERROR %s", $realtime / 1ns, message);
-    if (errors >= 30) finish_run();
+    if (errors >= error_limit) finish_run();
   endfunction
 
   function automatic void finish_run();
@@ -148,12 +157,17 @@
   endfunction
 
   // EVENT CHECK
+  // Each LTP of the outage and failed replay cases carries one packet of MARK_CONTEXT, tagged with
+  // the LTP's mark, so that the events tell which LTPs the port released, expected or not.
+  localparam bit [9:0] MARK_CONTEXT = 10'h2c7;
+  bit [15:0] released_marks [$];
   logic         last_valid = 1'b0;
   logic         last_ready = 1'b0;
   logic [159:0] last_data = '0;
 
   function automatic void take_event(logic [159:0] data);
     event_t expected;
+    if (data[75:66] == MARK_CONTEXT) released_marks.push_back(data[31:16]);
     if (model.events.size() == 0) begin
       fail($sformatf("event %0d not expected: %h", events_taken, data));
       return;
@@ -290,6 +304,16 @@
   endtask
 
   // RECEIVE SIDE
+  // The model takes what the port samples on each rising edge of the selected clock, also while
+  // the bench waits on other things.
+  always @(posedge rx_hi) begin
+    if (!cfg_rate && rx_active) model.take_cycle(sd_vld, sd_flit, sd_ltp_end, sd_ltp_crc, sd_ltp_seq);
+  end
+
+  always @(posedge rx_lo) begin
+    if (cfg_rate && rx_active) model.take_cycle(sd_vld, sd_flit, sd_ltp_end, sd_ltp_crc, sd_ltp_seq);
+  end
+
   // Inputs change on the falling edge of the selected clock, half a period before the port samples them.
   task automatic rx_cycle();
     if (cfg_rate) @(negedge rx_lo);
@@ -302,6 +326,7 @@
     sd_ltp_end = 1'($urandom());
     sd_ltp_crc = 14'($urandom());
     sd_ltp_seq = 8'($urandom());
+    quiet_run++;
   endfunction
 
   task automatic drive_quiet(int cycles);
@@ -311,11 +336,12 @@
     end
   endtask
 
-  // A first_pair above 0 drives only the end of the LTP, as the port sees it when it starts mid-LTP.
-  task automatic drive_ltp(ltp_t ltp, int first_pair = 0);
-    if (rx_active) model.take_ltp(ltp);
-    for (int pair = first_pair; pair < LTP_PAIRS; pair++) begin
-      while (($urandom() % 100) < gap_percent) begin
+  // A first_pair above 0 drives only the end of the LTP, as the port sees it when it starts mid-LTP,
+  // and a last_pair below 7 only its start. Random empty cycles before a pair stop where the run of
+  // sd_vld at 0 would pass NORMAL_QUIET.
+  task automatic drive_ltp(ltp_t ltp, int first_pair = 0, int last_pair = LTP_PAIRS - 1);
+    for (int pair = first_pair; pair <= last_pair; pair++) begin
+      while (quiet_run < NORMAL_QUIET && ($urandom() % 100) < gap_percent) begin
         rx_cycle();
         idle_bus();
       end
@@ -325,10 +351,10 @@
       sd_ltp_end = pair == LTP_PAIRS - 1;
       sd_ltp_crc = sd_ltp_end ? ltp.crc : 14'($urandom());
       sd_ltp_seq = sd_ltp_end ? ltp.seq : 8'($urandom());
-      if (rx_active) model.count_pair();
+      quiet_run = 0;
       pairs_driven++;
     end
-    ltps_driven++;
+    if (last_pair == LTP_PAIRS - 1) ltps_driven++;
   endtask
 
   // An sd_ltp_end before the eighth pair ends a misframed LTP of idles. The next LTP starts after it.
@@ -337,7 +363,6 @@
     for (int index = 0; index < LTP_FLITS; index++) ltp.flits[index] = idle_flit();
     ltp.crc = ltp_crc14(ltp.flits);
     ltp.seq = link.next_seq;
-    if (rx_active) model.take_misframed();
     for (int pair = 0; pair < pairs; pair++) begin
       rx_cycle();
       sd_vld = 1'b1;
@@ -345,7 +370,7 @@
       sd_ltp_end = pair == pairs - 1;
       sd_ltp_crc = ltp.crc;
       sd_ltp_seq = ltp.seq;
-      if (rx_active) model.count_pair();
+      quiet_run = 0;
       pairs_driven++;
     end
   endtask
@@ -797,6 +822,7 @@
     bad_crc_percent = 4;
     long_percent = 50;
     send_ltps(120);
+    failed_replay_cases();
   endtask
 
   // Back-to-back 3-flit packets, first on one lane, then on every lane.
@@ -839,13 +865,14 @@
     wait_drained();
     check_counters();
 
-    // misframed LTPs between good ones
+    // misframed LTPs between good ones, the first of which ends the wait of the reads' outage
+    send_ltps(1);
     drive_misframed(1);
     send_ltps(1);
     drive_misframed(4);
     drive_misframed(7);
     send_ltps(2);
-    drive_quiet(24);
+    quiesce();
     check_counters();
     bad_crc_percent = 15;
     scheduler.preempt_percent = 10;
@@ -868,16 +895,22 @@
     case_start = model.counters;
   endfunction
 
+  // The model is judged after one empty cycle, before the quiet wire for the reads makes an outage.
   task automatic end_case(string name, int released, int crc_errors, int replays, int gaps);
     int wanted [4] = '{released, crc_errors, replays, gaps};
     int actual;
-    drive_quiet(24);
+    rx_cycle();
+    idle_bus();
     for (int index = 0; index < 4; index++) begin
       actual = model.counters[LTP_GOOD + index] - case_start[LTP_GOOD + index];
       if (actual != wanted[index])
         fail($sformatf("bench: case %s gives %s %0d in the model, the case says %0d", name,
                        COUNTER_NAMES[LTP_GOOD + index], actual, wanted[index]));
     end
+
+    // packets are closed first where nothing is queued, so that the outage takes none
+    if (link.pending() == 0) quiesce();
+    else drive_quiet(24);
     check_counters();
   endtask
 
@@ -927,7 +960,9 @@
     send_queued();
     end_case("link_behind_counted_two_errors", 2, 0, 4, 0);
 
-    // error seen by the link and the tap, replayed from the bad LTP
+    // error seen by the link and the tap, replayed from the bad LTP, after a good one that ends
+    // the wait of the reads' outage
+    send_ltps(1);
     start = link.next_seq;
     queue_ltp(1'b1);
     repeat (5) queue_ltp();
@@ -997,6 +1032,7 @@
     send_queued();
     end_case("link_reset_during_replay, after the reset", 2, 0, 0, 0);
     send_ltps(6);
+    failed_replay_cases();
   endtask
 
   // Runs of good LTPs ahead of the expected one, on both sides of the 64 that start a resync.
@@ -1052,6 +1088,7 @@
     end_case("link_window_exceeded", 2, 1, 66, 1);
 
     // a replay after 40 ahead starts the run again, so 40 more do not resynchronise
+    send_ltps(1);
     start_case();
     start = link.next_seq;
     queue_ltp(1'b1);
@@ -1063,6 +1100,7 @@
     end_case("replay inside the run", 81, 1, 1, 0);
 
     // a bad LTP inside the run neither counts nor ends it, so the 65th good one resynchronises
+    send_ltps(1);
     start_case();
     start = link.next_seq;
     queue_ltp(1'b1);
@@ -1092,8 +1130,9 @@
     end_case("link_tap_outage_alias", 2, 128, 128, 0);
     send_ltps(6);
 
-    // sd_vld low over 63 LTPs that the link accepted: the next 64 are ahead, so the 65th
-    // resynchronises and counts a gap
+    // sd_vld low over 63 LTPs that the link accepted: an outage, whose one gap is counted as it
+    // starts, so the next LTP is released and the 64 after it follow (release 1.2 dropped 64 as
+    // ahead and lost 127)
     start_case();
     repeat (63) begin
       queue_ltp();
@@ -1108,11 +1147,11 @@
     if (!scheduler.all_closed()) fail("bench: packets still open at the resynchronisation");
     scheduler.starts_enabled = 1'b1;
     send_ltps(1);
-    end_case("tap outage of 63", 1, 0, 0, 1);
+    end_case("tap outage of 63", 65, 0, 0, 1);
     send_ltps(6);
 
-    // sd_vld low over 64 LTPs: the 64th ahead is 127 ahead, so the next looks like a replay, and the
-    // port waits for the number to come round without a gap
+    // sd_vld low over 64 LTPs: the next one is 192 behind, too far back for a replay, so it is
+    // released and one gap is counted (release 1.2 dropped 192 more until the number came round)
     start_case();
     repeat (64) begin
       queue_ltp();
@@ -1122,10 +1161,10 @@
     repeat (AHEAD_LIMIT + 128) queue_ltp();
     send_queued();
     send_ltps(1);
-    end_case("tap outage of 64", 1, 0, 128, 0);
+    end_case("tap outage of 64", 193, 0, 0, 1);
     send_ltps(6);
 
-    // sd_vld low over 256 LTPs: the next one has the expected number and nothing is counted
+    // sd_vld low over 256 LTPs: the next one has the expected number, and the outage counts a gap
     start_case();
     repeat (256) begin
       queue_ltp();
@@ -1133,10 +1172,546 @@
     end
     drive_quiet(16);
     send_ltps(1);
-    end_case("tap outage of 256", 1, 0, 0, 0);
+    end_case("tap outage of 256", 1, 0, 0, 1);
     send_ltps(12);
   endtask
 
+  // OUTAGES AT THE TAP
+  // Every LTP of these cases carries one marked packet, and the marks of the port's events tell
+  // which LTPs it released. The link counters are read while good LTPs keep coming, since a wire
+  // quiet for as long as a read is itself an outage. Each case prints one OUTAGE line.
+  typedef enum {QUIET_RUN, QUIET_EVERY_PAIR, OUTAGE_OF, AHEAD_RUN, IN_REPLAY, LINK_ERROR, IN_WAIT, DISABLE,
+                MODEL_CASE} outage_kind_t;
+
+  bit [15:0] next_mark = 16'd0;
+  bit [15:0] case_first_mark;
+  bit [31:0] case_counts [3];   // LTP_CRC_ERR, LTP_REPLAY and LTP_GAP at the start of a case
+  string case_name;
+  int want_lost;
+  int want_gaps;
+  int want_replays;
+  int want_crc;
+
+  // Numbers one LTP: the flits already pushed, a marked packet on lane 0, then idles.
+  function automatic void queue_marked_ltp(int pushed = 0, bit corrupt = 1'b0);
+    packet_c packet = packet_c::build(0, 3, 1'b1, 4'h1, MARK_CONTEXT, next_mark, 16'($urandom()));
+    next_mark++;
+    push_flits(packet, 0, 2);
+    push_idles(LTP_FLITS - 3 - pushed);
+    link.send(scheduler, corrupt);
+  endfunction
+
+  // LTPs that the link sends while the port sees none of them.
+  function automatic void lose_marked(int count);
+    repeat (count) begin
+      queue_marked_ltp();
+      void'(link.pop());
+    end
+  endfunction
+
+  task automatic send_marked(int count);
+    repeat (count) begin
+      queue_marked_ltp();
+      drive_ltp(link.pop());
+    end
+  endtask
+
+  task automatic send_all_queued();
+    while (link.pending() != 0) drive_ltp(link.pop());
+  endtask
+
+  task automatic read_link_counts(output bit [31:0] counts [3]);
+    int addresses [3] = '{LTP_CRC_ERR, LTP_REPLAY, LTP_GAP};
+    bit done = 1'b0;
+    bit [31:0] values [3];
+    fork
+      begin
+        foreach (addresses[i]) status_access(addresses[i], 1'b0, 32'd0, values[i]);
+        done = 1'b1;
+      end
+      while (!done) send_marked(1);
+    join
+    counts = values;
+  endtask
+
+  // Names are chosen by if, because a choice between two literals of different lengths is padded.
+  function automatic string rate_name();
+    if (cfg_rate) return "50G";
+    return "100G";
+  endfunction
+
+  function automatic void expect_case(string name, int lost, int gaps, int replays, int crc_errors = 0);
+    case_name = name;
+    want_lost = lost;
+    want_gaps = gaps;
+    want_replays = replays;
+    want_crc = crc_errors;
+  endfunction
+
+  // Two good LTPs end the wait after the last case's drain, then the counters are read.
+  task automatic case_begin();
+    if (link.pending() != 0) fail("bench: LTPs are queued before an outage case");
+    send_marked(2);
+    read_link_counts(case_counts);
+    case_first_mark = next_mark;
+  endtask
+
+  // Reads the counters again in traffic, waits for the events, and judges the marks from the
+  // case's first to the last sent before the reads.
+  task automatic case_end();
+    bit [31:0] counts [3];
+    bit [15:0] last_mark = next_mark - 16'd1;
+    int seen [bit [15:0]];
+    int lost = 0;
+    int twice = 0;
+    bit ordered = 1'b1;
+    bit [15:0] previous;
+    bit first = 1'b1;
+    string order = "kept";
+    int gaps;
+    int replays;
+    int crc_errors;
+
+    read_link_counts(counts);
+    rx_cycle();
+    idle_bus();
+    wait_drained();
+    crc_errors = counts[0] - case_counts[0];
+    replays = counts[1] - case_counts[1];
+    gaps = counts[2] - case_counts[2];
+    foreach (released_marks[i]) begin
+      bit [15:0] mark = released_marks[i];
+      if (mark - case_first_mark > last_mark - case_first_mark) continue;
+      if (seen.exists(mark)) twice++;
+      else seen[mark] = 1;
+      if (!first && mark - case_first_mark <= previous - case_first_mark) ordered = 1'b0;
+      previous = mark;
+      first = 1'b0;
+    end
+    for (bit [15:0] mark = case_first_mark; mark != last_mark + 16'd1; mark++) begin
+      if (!seen.exists(mark)) lost++;
+    end
+    if (!ordered) order = "broken";
+
+    $display("OUTAGE rate=%s %s lost=%0d gaps=%0d replays=%0d crc_errors=%0d released_twice=%0d order=%s",
+             rate_name(), case_name, lost, gaps, replays, crc_errors, twice, order);
+    if (lost != want_lost || gaps != want_gaps || replays != want_replays || crc_errors != want_crc)
+      fail($sformatf("outage %s at %s: lost %0d, gaps %0d, replays %0d, CRC errors %0d; expected %0d, %0d, %0d, %0d",
+                     case_name, rate_name(), lost, gaps, replays, crc_errors, want_lost, want_gaps, want_replays,
+                     want_crc));
+    if (twice != 0) fail($sformatf("outage %s at %s: %0d LTPs released twice", case_name, rate_name(), twice));
+    if (!ordered) fail($sformatf("outage %s at %s: LTPs released out of order", case_name, rate_name()));
+  endtask
+
+  // Runs of sd_vld at 0 inside an LTP or between two. Up to 7 cycles cost nothing. A run of 8 is
+  // an outage, which drops the LTP that it falls in.
+  task automatic quiet_run_case(int cycles, bit mid_ltp);
+    string place = "between";
+    ltp_t ltp;
+    queue_marked_ltp();
+    ltp = link.pop();
+    if (mid_ltp) begin
+      drive_ltp(ltp, 0, 3);
+      drive_quiet(cycles);
+      drive_ltp(ltp, 4);
+    end else begin
+      drive_ltp(ltp);
+      drive_quiet(cycles);
+    end
+    send_marked(3);
+    if (mid_ltp) place = "mid_ltp";
+    expect_case($sformatf("quiet=%0d place=%s", cycles, place),
+                mid_ltp && cycles >= OUTAGE_CYCLES, cycles >= OUTAGE_CYCLES, 0);
+  endtask
+
+  // Seven empty cycles before every pair of one LTP.
+  task automatic quiet_before_every_pair();
+    ltp_t ltp;
+    queue_marked_ltp();
+    ltp = link.pop();
+    for (int pair = 0; pair < LTP_PAIRS; pair++) begin
+      drive_quiet(OUTAGE_CYCLES - 1);
+      drive_ltp(ltp, pair, pair);
+    end
+    send_marked(3);
+    expect_case("quiet=7 place=every_pair", 0, 0, 0);
+  endtask
+
+  // An outage of `lost` LTPs, which the link sends while the port sees none of them whole. Off a
+  // boundary the port sees the first pairs of the first and the last pairs of the last (only the
+  // first, for a single LTP). A packet on lane 5 is open across it and ends in the next LTP.
+  task automatic outage_case(int lost, bit off_boundary);
+    packet_c span = directed_packet(5, 20, 1'b0);
+    int replays = lost % 256 > 190 ? 256 - lost % 256 : 0;
+    int first_pairs = 0;
+    int last_pairs = 0;
+    int missed;
+    string boundary = "on";
+    ltp_t ltp;
+
+    push_flits(span, 0, 10);
+    queue_marked_ltp(11);
+    drive_ltp(link.pop());
+
+    // Where fewer than 8 pairs are missed, the PCS's own rate matching makes up the run.
+    if (off_boundary) begin
+      first_pairs = 1 + $urandom() % (lost == 1 ? 4 : 7);
+      if (lost == 2) last_pairs = 1 + $urandom() % 5;
+      else if (lost > 2) last_pairs = 1 + $urandom() % 7;
+    end
+    missed = LTP_PAIRS * lost - first_pairs - last_pairs;
+    for (int index = 0; index < lost; index++) begin
+      queue_marked_ltp();
+      ltp = link.pop();
+      if (index == 0 && first_pairs != 0) drive_ltp(ltp, 0, first_pairs - 1);
+    end
+
+    // The port cannot tell how long the link ran on, so a long outage is driven short.
+    if (missed < OUTAGE_CYCLES) missed = OUTAGE_CYCLES;
+    if (missed > OUTAGE_QUIET_LIMIT) missed = OUTAGE_QUIET_LIMIT;
+    drive_quiet(missed);
+    if (last_pairs != 0) drive_ltp(ltp, LTP_PAIRS - last_pairs);
+
+    scheduler.push_raw(marker_flit(5));
+    push_flits(span, 11, 19);
+    queue_marked_ltp(10);
+    drive_ltp(link.pop());
+    send_marked(replays + 2);
+    if (off_boundary) boundary = "off";
+    expect_case($sformatf("L=%0d boundary=%s", lost, boundary), lost + replays, 1, replays);
+  endtask
+
+  // A bad LTP at the tap alone starts a run of good LTPs ahead. An outage of 3 inside the run, or
+  // after 64 in the wait to resynchronise, ends it, and the first LTP after the outage is released
+  // with the outage's gap alone.
+  task automatic outage_in_ahead_run(int ahead);
+    queue_marked_ltp(0, 1'b1);
+    drive_ltp(link.pop());
+    send_marked(ahead);
+    lose_marked(3);
+    drive_quiet(3 * LTP_PAIRS);
+    send_marked(3);
+    expect_case($sformatf("case=ahead_run ahead=%0d L=3", ahead), 1 + ahead + 3, 1, 0, 1);
+  endtask
+
+  // Outages while the link replays. In the first the port loses copies of LTPs that it has
+  // released, and the copies after the outage are dropped as replays. In the second it also
+  // loses 2 new LTPs. In the third the link replays a bad LTP and the outage takes it and the
+  // next, so the first copy after the outage is released.
+  task automatic outage_in_replay(int variant);
+    bit [7:0] start = link.next_seq;
+    queue_marked_ltp();
+    queue_marked_ltp(0, variant == 2);
+    repeat (4) queue_marked_ltp();
+    send_all_queued();
+    link.replay_from(start + 8'd1);
+    case (variant)
+      0: begin
+        repeat (2) drive_ltp(link.pop());
+        repeat (2) void'(link.pop());
+        drive_quiet(2 * LTP_PAIRS);
+        send_all_queued();
+        send_marked(3);
+        expect_case("case=replay_copies L=2", 0, 1, 3);
+      end
+      1: begin
+        repeat (3) drive_ltp(link.pop());
+        repeat (2) void'(link.pop());
+        lose_marked(2);
+        drive_quiet(4 * LTP_PAIRS);
+        send_marked(3);
+        expect_case("case=replay_end_and_new L=4", 2, 1, 3);
+      end
+      default: begin
+        repeat (2) void'(link.pop());
+        drive_quiet(2 * LTP_PAIRS);
+        send_all_queued();
+        send_marked(3);
+        expect_case("case=replay_of_bad L=2", 2, 1, 0, 1);
+      end
+    endcase
+  endtask
+
+  // The specification's second fault, with E for its 50: E expected, the outage ends inside LTP
+  // E + 10, and E + 11 is bad at the link as well. E + 12 is released, and the link's replay of
+  // E + 11 to E + 13 then comes behind and is dropped, so 12 are lost for 11.
+  task automatic link_error_after_outage();
+    bit [7:0] start = link.next_seq;
+    ltp_t cut;
+    lose_marked(10);
+    queue_marked_ltp();
+    cut = link.pop();
+    drive_quiet(OUTAGE_QUIET_LIMIT);
+    if (model.expected() != start) fail("bench: the port does not expect the first LTP of the outage");
+    drive_ltp(cut, 5);
+    queue_marked_ltp(0, 1'b1);
+    repeat (2) queue_marked_ltp();
+    link.replay_from(start + 8'd11);
+    send_all_queued();
+    send_marked(3);
+    expect_case("case=link_error_after_outage L=11", 12, 1, 3, 1);
+  endtask
+
+  // A second outage before the first release after an outage counts a second gap.
+  task automatic outage_in_wait();
+    ltp_t cut;
+    lose_marked(2);
+    drive_quiet(2 * LTP_PAIRS);
+    queue_marked_ltp();
+    cut = link.pop();
+    drive_ltp(cut, 0, 2);
+    lose_marked(1);
+    drive_quiet(13);
+    send_marked(3);
+    expect_case("case=outage_in_wait L=2+2", 4, 2, 0);
+  endtask
+
+  // The protocol model's outage counterexamples, numbered from the case's first LTP as 0. A dark
+  // LTP is one that the tap's PCS misses whole.
+  task automatic model_outage_case(int index);
+    bit [7:0] start = link.next_seq;
+    case (index)
+      // link_outage_first_whole: 0 1/dark 2 3 -> release 0 2 3, gaps 1
+      0: begin
+        send_marked(1);
+        lose_marked(1);
+        drive_quiet(LTP_PAIRS);
+        send_marked(2);
+        expect_case("case=link_outage_first_whole", 1, 1, 0);
+      end
+
+      // link_outage_ahead_run: 0 1/dark 2-66 -> release 0 2-66, gaps 1
+      1: begin
+        send_marked(1);
+        lose_marked(1);
+        drive_quiet(LTP_PAIRS);
+        send_marked(65);
+        expect_case("case=link_outage_ahead_run", 1, 1, 0);
+      end
+
+      // link_outage_fault_before: 0 1/both 2/dark 3 1-4 -> release 0 3 4, crc errors 1, replays 3, gaps 1
+      2: begin
+        queue_marked_ltp();
+        queue_marked_ltp(0, 1'b1);
+        send_all_queued();
+        lose_marked(1);
+        drive_quiet(LTP_PAIRS);
+        send_marked(1);
+        link.replay_from(start + 8'd1);
+        queue_marked_ltp();
+        send_all_queued();
+        expect_case("case=link_outage_fault_before", 2, 1, 3, 1);
+      end
+
+      // link_outage_fault_in_wait: 0 1/dark 2/tap 3 4 -> release 0 3 4, crc errors 1, gaps 1
+      3: begin
+        send_marked(1);
+        lose_marked(1);
+        drive_quiet(LTP_PAIRS);
+        queue_marked_ltp(0, 1'b1);
+        repeat (2) queue_marked_ltp();
+        send_all_queued();
+        expect_case("case=link_outage_fault_in_wait", 2, 1, 0, 1);
+      end
+
+      // link_outage_recent_short: 0 1/rx 2-65 1/rx 2-64 65/dark 1-66 -> release 0-66, replays 129, gaps 1
+      4: begin
+        repeat (66) queue_marked_ltp();
+        send_all_queued();
+        link.replay_from(start + 8'd1);
+        repeat (64) drive_ltp(link.pop());
+        void'(link.pop());
+        drive_quiet(LTP_PAIRS);
+        link.replay_from(start + 8'd1);
+        queue_marked_ltp();
+        send_all_queued();
+        expect_case("case=link_outage_recent_short", 0, 1, 129);
+      end
+
+      // link_outage_recent_long: 0 1-190/dark 191 192 -> release 0 191 192, gaps 1
+      default: begin
+        send_marked(1);
+        lose_marked(190);
+        drive_quiet(OUTAGE_QUIET_LIMIT);
+        send_marked(2);
+        expect_case("case=link_outage_recent_long", 190, 1, 0);
+      end
+    endcase
+  endtask
+
+  // A disable during an outage, or before its eighth cycle. After the enable the quiet wire counts
+  // nothing, and the port frames on the first LTP end, of an LTP that the link resumes inside.
+  task automatic disable_in_outage(int quiet_before);
+    ltp_t cut;
+    drive_quiet(quiet_before);
+    cfg_en = 1'b0;
+    model.set_enable(1'b0);
+    drive_quiet(24);
+    cfg_en = 1'b1;
+    drive_quiet(24);
+    model.set_enable(1'b1);
+    drive_quiet(24);
+    queue_marked_ltp();
+    cut = link.pop();
+    drive_ltp(cut, 4);
+    send_marked(3);
+    expect_case($sformatf("case=disable quiet_before=%0d", quiet_before), 1, quiet_before >= OUTAGE_CYCLES, 0);
+  endtask
+
+  // A soft reset during an outage, or in its first cycles, clears the port as any soft reset does.
+  // The port is then unsynchronised, so the rest of the quiet wire counts nothing, and it frames
+  // on the first LTP end.
+  task automatic soft_reset_in_outage(bit early);
+    bit [31:0] counts [3];
+    string name = "late";
+    ltp_t cut;
+    send_marked(2);
+    if (early) begin
+      hold_exempt = 1'b1;
+      drive_quiet(2);
+    end else begin
+      drive_quiet(1);
+      wait_drained();
+    end
+    quiet_soft_reset();
+    hold_exempt = 1'b0;
+    drive_quiet(24);
+    queue_marked_ltp();
+    cut = link.pop();
+    drive_ltp(cut, 3);
+    send_marked(3);
+    read_link_counts(counts);
+    rx_cycle();
+    idle_bus();
+    if (early) name = "early";
+    $display("OUTAGE rate=%s case=soft_reset_%s gaps_after_reset=%0d replays=%0d crc_errors=%0d", rate_name(),
+             name, counts[2], counts[1], counts[0]);
+    if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0)
+      fail($sformatf("after a soft reset in an outage at %s: %0d CRC errors, %0d replays, %0d gaps", rate_name(),
+                     counts[0], counts[1], counts[2]));
+    wait_drained();
+  endtask
+
+  // Every case at the rate that the run has set, with the counters read through the status port
+  // after every eighth.
+  task automatic outage_cases();
+    int losses [12] = '{1, 2, 63, 64, 65, 128, 190, 191, 255, 256, 257, 1000};
+    int cycles [3] = '{4, 7, 8};
+    int others [10] = '{30, AHEAD_LIMIT - 1, AHEAD_LIMIT, 0, 1, 2, 0, 0, 1, 12};
+    outage_kind_t other_kinds [10] = '{AHEAD_RUN, AHEAD_RUN, AHEAD_RUN, IN_REPLAY, IN_REPLAY, IN_REPLAY, LINK_ERROR,
+                                       IN_WAIT, DISABLE, DISABLE};
+    outage_kind_t kinds [$];
+    int values [$];
+    foreach (cycles[i]) begin
+      for (int mid_ltp = 0; mid_ltp < 2; mid_ltp++) begin
+        kinds.push_back(QUIET_RUN);
+        values.push_back(2 * cycles[i] + mid_ltp);
+      end
+    end
+    kinds.push_back(QUIET_EVERY_PAIR);
+    values.push_back(0);
+    foreach (losses[i]) begin
+      for (int off_boundary = 0; off_boundary < 2; off_boundary++) begin
+        kinds.push_back(OUTAGE_OF);
+        values.push_back(2 * losses[i] + off_boundary);
+      end
+    end
+    foreach (others[i]) begin
+      kinds.push_back(other_kinds[i]);
+      values.push_back(others[i]);
+    end
+    for (int index = 0; index < 6; index++) begin
+      kinds.push_back(MODEL_CASE);
+      values.push_back(index);
+    end
+
+    quiesce();
+    wait_drained();
+    check_counters();
+    released_marks.delete();
+    gap_percent = 0;
+    ready_percent = 90;
+    foreach (kinds[i]) begin
+      case_begin();
+      case (kinds[i])
+        QUIET_RUN: quiet_run_case(values[i] / 2, values[i] % 2);
+        QUIET_EVERY_PAIR: quiet_before_every_pair();
+        OUTAGE_OF: outage_case(values[i] / 2, values[i] % 2);
+        AHEAD_RUN: outage_in_ahead_run(values[i]);
+        IN_REPLAY: outage_in_replay(values[i]);
+        LINK_ERROR: link_error_after_outage();
+        IN_WAIT: outage_in_wait();
+        DISABLE: disable_in_outage(values[i]);
+        default: model_outage_case(values[i]);
+      endcase
+      case_end();
+      if (i % 8 == 7 || i == kinds.size() - 1) check_counters();
+    end
+
+    for (int early = 1; early >= 0; early--) soft_reset_in_outage(early);
+    check_counters();
+  endtask
+
+  // FAILED REPLAYS
+  // The link's replay of the expected LTP is hit again after a first pass of `outstanding` LTPs,
+  // and the third pass comes whole. Each bad copy of the expected LTP starts the run of LTPs ahead
+  // again, so the two passes never add up to a resynchronisation, and every LTP is released once,
+  // in order, with no gap. Every LTP carries one marked packet, and the port's events show which
+  // LTPs it released.
+  //   link_failed_replay_run: 0, 1 both, 2 to 41, 1 both, 2 to 41, 1 to 42
+  //   link_failed_replay_wait: 0, 1 both, 2 to 65, 1 both, 2 to 65, 1 to 66, where the first pass
+  //   fills the run of 64 ahead and the failed replay meets the wait to resynchronise
+  task automatic link_failed_replay(string name, int outstanding);
+    bit [7:0] start;
+    bit [15:0] first_mark;
+    int releases [int];
+    int twice = 0;
+    int previous = -1;
+    bit ordered = 1'b1;
+    string order = "kept";
+    int lost;
+
+    quiesce();
+    wait_drained();
+    released_marks.delete();
+
+    // LTP 0 also ends the wait of the outage that the drain's quiet wire made
+    start_case();
+    first_mark = next_mark;
+    queue_marked_ltp();
+    start = link.next_seq;
+    queue_marked_ltp(0, 1'b1);
+    repeat (outstanding - 1) queue_marked_ltp();
+    link.resend(start, 1'b1);
+    link.replay_from(start + 8'd1);
+    link.replay_from(start);
+    queue_marked_ltp();
+    send_queued();
+    end_case(name, outstanding + 2, 2, 0, 0);
+
+    // every LTP of the case released once and in order
+    wait_drained();
+    foreach (released_marks[i]) begin
+      int offset = 16'(released_marks[i] - first_mark);
+      if (offset >= outstanding + 2) continue;
+      if (releases.exists(offset)) twice++;
+      else releases[offset] = 1;
+      if (offset <= previous) ordered = 1'b0;
+      previous = offset;
+    end
+    lost = outstanding + 2 - releases.num();
+    if (!ordered) order = "broken";
+    $display("REPLAY rate=%s %s lost=%0d released_twice=%0d order=%s", rate_name(), name, lost, twice, order);
+    if (lost != 0 || twice != 0 || !ordered)
+      fail($sformatf("case %s at %s: %0d LTPs lost, %0d released twice, order %s", name, rate_name(), lost,
+                     twice, order));
+  endtask
+
+  task automatic failed_replay_cases();
+    link_failed_replay("link_failed_replay_run", 41);
+    link_failed_replay("link_failed_replay_wait", AHEAD_LIMIT + 1);
+  endtask
+
   // Event FIFO overflow with ev_ready held low, then the drain.
   task automatic run_overflow();
     ready_percent = 100;
@@ -1151,7 +1726,8 @@
     model.fifo_room = FIFO_DEPTH;
     scheduler.idle_percent = 0;
     send_ltps(12);
-    drive_quiet(60);
+    quiesce();
+    drive_quiet(20);
     check_status(EV_DROP);
     check_status(EV_SENT);
     model.fifo_room = -1;
@@ -1174,17 +1750,20 @@
     lane_mask = 16'h00ff;
     send_ltps(10);
     capture_lane(3, 21, 1'b1, 40);
+    quiesce();
     status_write(CAP_CTRL, 32'h200 | 3);
     check_status(CAP_STATUS);
     check_status(CAP_DATA);
     capture_lane(7, 5, 1'b0, 24);
     send_ltps(10);
+    quiesce();
     check_capture_words();
 
     // An arm while lane 7 is held waits for the release. Lane 3 then holds the slot that it took
     // at the first capture, and must move again to the slot that lane 7 gave back.
     status_write(CAP_CTRL, 32'h100 | 3);
     send_ltps(6);
+    quiesce();
     check_status(CAP_STATUS);
     check_capture_words();
     quiesce();
@@ -1192,11 +1771,13 @@
     status_write(CAP_CTRL, 32'h200 | 7);
     check_status(CAP_STATUS);
     read_capture_in_traffic(12);
+    quiesce();
     status_write(CAP_CTRL, 32'h200 | 3);
     check_status(CAP_STATUS);
 
     // writes through the queue into a slot of the upper half, beside traffic on the lower lanes
     capture_through_queue(13, 2);
+    quiesce();
     status_write(CAP_CTRL, 32'h200 | 13);
     check_status(CAP_STATUS);
     send_ltps(6);
@@ -1290,6 +1871,7 @@
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("error_limit=%d", error_limit));
     void'($urandom(seed));
     idle_bus();
     cfg_rate = test == "rate50";
@@ -1322,6 +1904,9 @@
       default:      fail({"unknown test ", test});
     endcase
 
+    // outages at the tap, at 100G and 50G
+    if (test == "gap" || test == "rate50") outage_cases();
+
     // end of run: everything expected has left and the counters agree
     quiesce();
     ready_percent = 100;
--- a/tb/fpc_ref_port_pkg.sv
+++ b/tb/fpc_ref_port_pkg.sv
@@ -6,13 +6,15 @@
   //   packet_c::build(...) makes one packet with a good or bad CRC-32.
   //   flit_scheduler_c takes packets (add, push_raw) and gives flits (next_flit, next_ltp_flits).
   //   link_c numbers LTPs (send), replays them (replay_from, resend) and gives what the tap sees (pop).
-  //   port_model_c takes each LTP and flit pair that the port accepts (take_ltp, count_pair) and gives
+  //   port_model_c takes what sd_* holds in each receive cycle that the port takes (take_cycle) and gives
   //   events[$], counters[] and status_read(); reset(), set_enable() and status_write() follow the inputs.
 
   localparam int NUM_VL       = 14;         // the partition's default, kept by the top
   localparam int LTP_FLITS    = 16;
   localparam int LTP_PAIRS    = 8;
   localparam int AHEAD_LIMIT  = 64;         // good LTPs ahead that are dropped before a resync
+  localparam int OUTAGE_CYCLES = 8;         // receive cycles of sd_vld at 0 that make an outage
+  localparam int REPLAY_WINDOW = 65;        // after an outage, good LTPs this far behind are replays
   localparam int FIFO_DEPTH   = 9;          // eight entries and the output register
   localparam int CAPTURE_FLITS = 16;
 
@@ -318,6 +320,13 @@
     protected bit synced;
     protected bit [7:0] expected_seq;
     protected int ahead_run;
+    protected bit waiting;                // an outage came, and no LTP has been released since
+
+    // framing of receive cycles
+    protected int idle_run;
+    protected int pair_count;
+    protected bit cut_pending;            // the next LTP end may close the rest of an LTP that an outage cut
+    protected bit [129:0] ltp_pairs [LTP_PAIRS];
 
     // lanes
     protected int current_lane;
@@ -355,6 +364,7 @@
       framed = 0;
       expected_seq = 0;
       ahead_run = 0;
+      clear_framing();
       current_lane = -1;
       foreach (lane_open[lane]) begin
         lane_open[lane] = 0;
@@ -376,20 +386,24 @@
       end
     endfunction
 
+    protected function void clear_framing();
+      waiting = 0;
+      idle_run = 0;
+      pair_count = 0;
+      cut_pending = 0;
+    endfunction
+
     // A disabled port is unsynchronised and its open packets are damaged.
     function void set_enable(bit value);
       if (!value) begin
         damage_open();
         synced = 0;
         framed = 0;
+        clear_framing();
       end
       enabled = value;
     endfunction
 
-    function void count_pair();
-      if (enabled) counters[FLIT_PAIRS]++;
-    endfunction
-
     function bit is_synced();
       return synced;
     endfunction
@@ -402,22 +416,93 @@
       return held;
     endfunction
 
-    // LINK TRANSFER PACKETS
+    // RECEIVE CYCLES
 
-    function void take_ltp(ltp_t ltp);
-      bit [7:0] behind;
+    // One call for each receive cycle that the port takes, with what sd_* holds in it.
+    function void take_cycle(bit valid, bit [129:0] flits, bit ltp_end, bit [13:0] crc, bit [7:0] seq);
       if (!enabled) return;
+      if (!valid) begin
+        if (synced && idle_run < OUTAGE_CYCLES) begin
+          idle_run++;
+          if (idle_run == OUTAGE_CYCLES) outage();
+        end
+        return;
+      end
+
+      idle_run = 0;
+      counters[FLIT_PAIRS]++;
+
+      // not framed yet
       if (!framed) begin
-        framed = 1;
+        if (ltp_end) framed = 1;
+        return;
+      end
+
+      ltp_pairs[pair_count] = flits;
+      pair_count++;
+      if (ltp_end || pair_count == LTP_PAIRS) end_ltp(ltp_end, crc, seq);
+    endfunction
+
+    // Open packets are damaged, one gap is counted and the LTP in progress is dropped. Pairs are
+    // counted again from the next cycle with sd_vld at 1.
+    protected function void outage();
+      damage_open();
+      counters[LTP_GAP]++;
+      waiting = 1;
+      pair_count = 0;
+      cut_pending = 1;
+    endfunction
+
+    // An LTP ends at its sd_ltp_end or at its eighth pair. The first to end early after an outage
+    // is the rest of a cut one and is dropped without a count. Any other that ends early, or has
+    // no sd_ltp_end on its eighth pair, is misframed and counts as a bad one.
+    protected function void end_ltp(bit ltp_end, bit [13:0] crc, bit [7:0] seq);
+      ltp_t ltp;
+      int pairs = pair_count;
+      bit cut = cut_pending;
+      pair_count = 0;
+      cut_pending = 0;
+      if (cut && pairs < LTP_PAIRS) return;
+      if (pairs < LTP_PAIRS || !ltp_end) begin
+        bad_ltp(ltp_end, seq);
         return;
       end
+      for (int pair = 0; pair < LTP_PAIRS; pair++) begin
+        ltp.flits[2 * pair] = ltp_pairs[pair][64:0];
+        ltp.flits[2 * pair + 1] = ltp_pairs[pair][129:65];
+      end
+      ltp.crc = crc;
+      ltp.seq = seq;
+      take_ltp(ltp);
+    endfunction
 
+    // LINK TRANSFER PACKETS
+
+    // A bad LTP that ends with sd_ltp_end and carries the expected number is the link's replay of the
+    // expected LTP, hit again. While the port is synchronised, or waits to resynchronise after 64
+    // ahead, it starts the run of LTPs ahead again, which ends the wait without a gap. The link
+    // sends that LTP and the ones after it once more, and the runs of two passes must not add up.
+    protected function void bad_ltp(bit ltp_end, bit [7:0] seq);
+      counters[LTP_CRC_ERR]++;
+      if (ltp_end && synced && !waiting && seq == expected_seq) ahead_run = 0;
+    endfunction
+
+    protected function void take_ltp(ltp_t ltp);
+      bit [7:0] behind;
       if (ltp_crc14(ltp.flits) != ltp.crc) begin
-        counters[LTP_CRC_ERR]++;
+        bad_ltp(1'b1, ltp.seq);
         return;
       end
 
-      if (synced && ltp.seq != expected_seq) begin
+      // After an outage the first good LTP that is not a possible replay is released.
+      if (waiting) begin
+        behind = expected_seq - ltp.seq;
+        if (behind >= 1 && behind <= REPLAY_WINDOW) begin
+          counters[LTP_REPLAY]++;
+          return;
+        end
+        waiting = 0;
+      end else if (synced && ltp.seq != expected_seq) begin
         behind = expected_seq - ltp.seq;
         if (behind >= 1 && behind <= 128) begin
           counters[LTP_REPLAY]++;
@@ -439,16 +524,6 @@
       for (int index = 0; index < LTP_FLITS; index++) take_flit(ltp.flits[index]);
     endfunction
 
-    // An sd_ltp_end before the eighth pair ends a misframed LTP, which counts as a bad one.
-    function void take_misframed();
-      if (!enabled) return;
-      if (!framed) begin
-        framed = 1;
-        return;
-      end
-      counters[LTP_CRC_ERR]++;
-    endfunction
-
     // FLITS
 
     protected function void frame_error();
--- a/tb/fpc_top_tb.sv
+++ b/tb/fpc_top_tb.sv
@@ -190,6 +190,8 @@
   bit        isolated_send;                 // events released now are lone packets on an idle crossbar
   int        exact_latency = -1;            // stamp minus the core count at the LTP end, once measured
   bit        corrupt_next [PORTS];          // the next LTP goes out with a bad CRC-14
+  int        blank_pairs [PORTS];           // pairs that the link sends and the tap does not see
+  int        blank_from_boundary [PORTS];   // the same, counted from the next LTP's first pair
   bit        rx_stop [PORTS];
   bit        core_stop;                     // holds core_clk low while scan_clk runs the design
   bit        feed_banks = 1'b1;
@@ -462,6 +464,9 @@
   bit           generate_on [PORTS];
 
   // EVENTS TO THE BANK MODEL
+  int messages_released [PORTS];
+  int records_by_port [PORTS];              // records taken, by their message port
+
   function automatic void release_events(int port);
     while (port_model[port].events.size() != 0) begin
       bank_event_t bank_event;
@@ -480,6 +485,7 @@
       if (!feed_banks) continue;
       banks.take(bank_event);
       opcode = event_opcode(bank_event.data);
+      if (!opcode[3]) messages_released[port]++;
       if (auto_ack && !opcode[3]) begin
         pending_ack_t ack;
         ack.context_id = event_context(bank_event.data);
@@ -509,6 +515,10 @@
         else @(posedge rx_hi[p]);
         #(DRIVE_NS);
         if (pair == 0) begin
+          if (blank_from_boundary[p] != 0) begin
+            blank_pairs[p] = blank_from_boundary[p];
+            blank_from_boundary[p] = 0;
+          end
           active = link_mode[p] != 0;
           if (active) begin
             ltp.flits = scheduler[p].next_ltp_flits();
@@ -518,27 +528,25 @@
             ltp_seq[p]++;
           end
         end
-        if (active) begin
+        if (active && blank_pairs[p] == 0) begin
           sd_vld[p] = 1'b1;
           sd_flit[p] = {ltp.flits[2 * pair + 1], ltp.flits[2 * pair]};
           sd_ltp_end[p] = pair == 7;
           sd_ltp_crc[p] = pair == 7 ? ltp.crc : 14'($urandom());
           sd_ltp_seq[p] = pair == 7 ? ltp.seq : 8'($urandom());
-          if (!port_blind[p]) port_model[p].count_pair();
-          if (pair == 7) begin
-            if (!port_blind[p]) begin
-              port_model[p].take_ltp(ltp);
-              release_events(p);
-            end
-            pair = 0;
-          end else begin
-            pair++;
-          end
         end else begin
           sd_vld[p] = 1'b0;
           sd_ltp_end[p] = 1'b0;
           sd_flit[p] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
         end
+        if (active) begin
+          if (blank_pairs[p] != 0) blank_pairs[p]--;
+          pair = pair == 7 ? 0 : pair + 1;
+        end
+        if (!port_blind[p]) begin
+          port_model[p].take_cycle(sd_vld[p], sd_flit[p], sd_ltp_end[p], sd_ltp_crc[p], sd_ltp_seq[p]);
+          release_events(p);
+        end
       end
     end
 
@@ -680,6 +688,7 @@
       return;
     end
     records_seen[b]++;
+    records_by_port[word[37:35]]++;
     if (measure_latency) begin
       longint latency = valid_since[b] - TIME_OFFSET_MIN - ack_time;
       if (latency > latency_max) latency_max = latency;
@@ -907,6 +916,103 @@
 
     bank_hazards();
     check_all_banks();
+
+    outage_at_one_port();
+    whole_turn_outages();
+  endtask
+
+  // An outage of exactly 256 LTPs on LTP boundaries at every port at once, while a packet is open
+  // on every lane and the links carry nothing else. The first LTP after it carries the expected
+  // number, so each port releases it at once and counts one gap and no replay. The open packets
+  // lose no flit, but the outage has damaged them, so each tail counts as a framing error and
+  // makes no event.
+  task automatic whole_turn_outages();
+    int words [7] = '{LTP_GOOD, LTP_CRC_ERR, LTP_REPLAY, LTP_GAP, PKT_GOOD, PKT_FRAME_ERR, EV_SENT};
+    bit [31:0] gaps_before [PORTS];
+    bit [31:0] gaps_after;
+    packet_c   open_packets [PORTS][NUM_VL];
+    bit [31:0] good_before [PORTS];
+    bit [31:0] frame_errors_before [PORTS];
+
+    wait_quiet();
+    for (int p = 0; p < PORTS; p++) apb_read(port_address(p, LTP_GAP), gaps_before[p]);
+
+    // head and first data flit of a packet on every lane, in LTPs ahead of the outage
+    for (int p = 0; p < PORTS; p++) begin
+      good_before[p] = port_model[p].counters[PKT_GOOD];
+      frame_errors_before[p] = port_model[p].counters[PKT_FRAME_ERR];
+      for (int lane = 0; lane < NUM_VL; lane++) begin
+        open_packets[p][lane] = packet_c::build(lane, 5, 1'b1, {1'b1, 3'($urandom())}, context_for(lane % BANKS, 250),
+                                                16'($urandom()), 16'($urandom()));
+        for (int i = 0; i < 2; i++) scheduler[p].push_raw(open_packets[p][lane].flits[i]);
+      end
+    end
+    while (!links_idle()) core_cycles(8);
+
+    for (int p = 0; p < PORTS; p++) blank_from_boundary[p] = 256 * 8;
+    while (blank_from_boundary.sum() != 0 || blank_pairs.sum() != 0) core_cycles(8);
+
+    // the rest of each packet behind a marker of its lane
+    for (int p = 0; p < PORTS; p++) begin
+      for (int lane = 0; lane < NUM_VL; lane++) begin
+        scheduler[p].push_raw(marker_flit(lane));
+        for (int i = 2; i < 5; i++) scheduler[p].push_raw(open_packets[p][lane].flits[i]);
+      end
+    end
+    wait_quiet();
+    for (int p = 0; p < PORTS; p++) begin
+      apb_read(port_address(p, LTP_GAP), gaps_after);
+      if (gaps_after != gaps_before[p] + 1)
+        fail($sformatf("port %0d counted %0d gaps for an outage of 256 LTPs", p, gaps_after - gaps_before[p]));
+      // a lane that earlier traffic left open adds a framing error at its new head
+      if (port_model[p].counters[PKT_GOOD] != good_before[p]
+          || port_model[p].counters[PKT_FRAME_ERR] < frame_errors_before[p] + NUM_VL)
+        fail($sformatf("port %0d model: %0d good packets and %0d framing errors for %0d packets damaged by the outage",
+                       p, port_model[p].counters[PKT_GOOD] - good_before[p],
+                       port_model[p].counters[PKT_FRAME_ERR] - frame_errors_before[p], NUM_VL));
+      foreach (words[i]) check_port_word(p, words[i]);
+    end
+    $display("outage of 256 LTPs at every port: one gap each, %0d open packets damaged each", NUM_VL);
+  endtask
+
+  // An outage of about six LTPs at port 2 in mid-traffic, while every port sends messages and
+  // acknowledges its partner's. Port 2 counts one gap, and every message of the three other links
+  // still makes its record.
+  task automatic outage_at_one_port();
+    int outage_port = 2;
+    int words [7] = '{LTP_GOOD, LTP_CRC_ERR, LTP_REPLAY, LTP_GAP, PKT_GOOD, PKT_FRAME_ERR, EV_SENT};
+    int messages_before [PORTS];
+    int records_before [PORTS];
+    bit [31:0] gaps_before;
+    bit [31:0] gaps_after;
+
+    messages_before = messages_released;
+    records_before = records_by_port;
+    // port 2 still has messages to send for some LTPs after the outage
+    apb_read(port_address(outage_port, LTP_GAP), gaps_before);
+    auto_ack = 1'b1;
+    for (int p = 0; p < PORTS; p++) begin
+      message_budget[p] = p == outage_port ? 48 : 16;
+      generate_on[p] = 1'b1;
+    end
+    core_cycles(40);
+    blank_pairs[outage_port] = 6 * 8 - 3;
+    wait_quiet();
+    check_all_banks();
+
+    apb_read(port_address(outage_port, LTP_GAP), gaps_after);
+    $display("outage at port %0d: LTP_GAP from %0d to %0d", outage_port, gaps_before, gaps_after);
+    if (gaps_after != gaps_before + 1)
+      fail($sformatf("port %0d counted %0d gaps for one outage", outage_port, gaps_after - gaps_before));
+    foreach (words[i]) check_port_word(outage_port, words[i]);
+    for (int p = 0; p < PORTS; p++) begin
+      int messages = messages_released[p] - messages_before[p];
+      int records = records_by_port[p] - records_before[p];
+      if (p % 4 == outage_port % 4) continue;
+      if (messages == 0 || records != messages)
+        fail($sformatf("port %0d: %0d messages and %0d records beside the outage at port %0d", p, messages,
+                       records, outage_port));
+    end
   endtask
 
   // Starts the next LTP of the lead port, then that of the lag port on its
