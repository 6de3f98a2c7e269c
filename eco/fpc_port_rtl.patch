--- a/rtl/port/fpc_ltp.sv
+++ b/rtl/port/fpc_ltp.sv
@@ -1,4 +1,5 @@
-// Link transfer packet check: CRC-14, hold buffer and go-back-N release of the expected sequence.
+// Link transfer packet check: CRC-14, hold buffer and go-back-N release of the expected sequence,
+// with the outage rule of release 1.3 for runs of sd_vld at 0.
 module fpc_ltp
   import fpc_pkg::*;
 (
@@ -54,6 +55,12 @@
 
   localparam logic [13:0][143:0] CRC14_ROWS = crc14_rows();
 
+  // An outage is a run of OUTAGE_CYCLES receive cycles or more with sd_vld at 0; the
+  // SerDes interface bounds a normal run to 4. After one, a good LTP up to
+  // REPLAY_OUTSTANDING behind the expected number may be a replay of a released one.
+  localparam int OUTAGE_CYCLES = 8;
+  localparam int REPLAY_OUTSTANDING = 65;
+
   logic         enabled;
 
   logic [129:0] in_flit;
@@ -83,6 +90,15 @@
   logic         ahead_ltp;
   logic         resync_ltp;
 
+  logic [3:0]   idle_run;
+  logic         held;
+  logic         outage;
+  logic         outage_wait;
+  logic         outage_cut;
+  logic         cut_ltp;
+  logic         seq_recent;
+  logic         replay_failed;
+
   logic         release_active;
   logic [2:0]   release_index;
   logic         release_resync;
@@ -115,10 +131,28 @@
   assign in_take = in_vld && enabled;
   assign count_pair = in_take;
 
+  // OUTAGE
+  // The port holds an expected number from its first release after a reset or an
+  // enable. While it does, the OUTAGE_CYCLES-th receive cycle in a row with sd_vld
+  // at 0 is an outage; a longer run counts once.
+  assign held = synced || gap_pending || outage_wait;
+  assign outage = enabled && held && !in_vld && idle_run == 4'(OUTAGE_CYCLES - 1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !enabled || !held || in_vld) begin
+      idle_run <= '0;
+    end else begin
+      idle_run <= idle_run + {3'd0, idle_run != 4'(OUTAGE_CYCLES)};
+    end
+  end
+
   // FRAMING AND CRC-14
   // After a reset or a disable the port waits for an LTP end before it frames,
   // so a partly seen LTP is dropped without a count. An end at any other pair
-  // than the eighth, or an eighth pair without one, makes a bad LTP.
+  // than the eighth, or an eighth pair without one, makes a bad LTP. An outage
+  // drops the LTP in progress and frames from the next pair; the first LTP after
+  // it that ends before its eighth pair is the rest of a cut one, dropped without
+  // a count.
   always_comb begin
     for (int row = 0; row < 14; row++) begin
       crc_next[row] = ^(CRC14_ROWS[row] & {crc, in_flit});
@@ -130,13 +164,15 @@
   always_ff @(posedge clk) begin
     if (!rst_n || !enabled) begin
       framed <= 1'b0;
+    end else if (outage) begin
+      framed <= 1'b1;
     end else if (in_take && (!framed || ltp_done)) begin
       framed <= in_end;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (!framed || ltp_done) begin
+    if (!framed || ltp_done || outage) begin
       pair_index <= '0;
       crc <= LTP_CRC_INIT;
     end else if (in_take) begin
@@ -146,6 +182,18 @@
   end
 
   always_ff @(posedge clk) begin
+    if (!rst_n || !enabled) begin
+      outage_cut <= 1'b0;
+    end else if (outage) begin
+      outage_cut <= 1'b1;
+    end else if (ltp_done) begin
+      outage_cut <= 1'b0;
+    end
+  end
+
+  assign cut_ltp = ltp_done && outage_cut && pair_index != 3'(LTP_PAIRS - 1);
+
+  always_ff @(posedge clk) begin
     for (int index = 0; index < LTP_PAIRS; index++) begin
       if (in_take && framed && pair_index == 3'(index)) begin
         hold[index] <= in_flit;
@@ -159,23 +207,43 @@
   assign seq_behind = expected - in_seq;
   assign seq_match = seq_behind == 8'd0;
   assign seq_replay = seq_behind != 8'd0 && seq_behind <= 8'd128;
+  assign seq_recent = seq_behind != 8'd0 && seq_behind <= 8'(REPLAY_OUTSTANDING);
 
   // While a resynchronisation waits, an LTP behind the old expected number is
   // still a replay, because releasing it would repeat flits already released.
-  assign release_ltp = ltp_done && ltp_good && (seq_match || (!synced && !(gap_pending && seq_replay)));
-  assign replay_ltp = ltp_done && ltp_good && (synced || gap_pending) && seq_replay;
+  // After an outage the port releases the first good LTP that is not up to
+  // REPLAY_OUTSTANDING behind, and sets the expected number from it.
+  assign release_ltp = ltp_done && ltp_good
+                     && (seq_match || (!synced && !(gap_pending && seq_replay) && !(outage_wait && seq_recent)));
+  assign replay_ltp = ltp_done && ltp_good && (((synced || gap_pending) && seq_replay) || (outage_wait && seq_recent));
   assign ahead_ltp = ltp_done && ltp_good && synced && !seq_match && !seq_replay;
   assign resync_ltp = release_ltp && gap_pending && !seq_match;
 
+  // A bad LTP that ends with the expected number on the sideband is the link's replay of
+  // that LTP, hit again. It starts the run of LTPs ahead again and ends a resynchronisation
+  // wait, since the link replays it once more and the runs of two passes must not add up.
+  assign replay_failed = ltp_done && in_end && !ltp_good && seq_match && (synced || gap_pending);
+
   always_ff @(posedge clk) begin
     if (!rst_n || !enabled) begin
       synced <= 1'b0;
       gap_pending <= 1'b0;
       ahead_run <= '0;
+      outage_wait <= 1'b0;
+    end else if (outage) begin
+      synced <= 1'b0;
+      gap_pending <= 1'b0;
+      ahead_run <= '0;
+      outage_wait <= 1'b1;
     end else if (release_ltp) begin
       synced <= 1'b1;
       gap_pending <= 1'b0;
       ahead_run <= '0;
+      outage_wait <= 1'b0;
+    end else if (replay_failed) begin
+      synced <= 1'b1;
+      gap_pending <= 1'b0;
+      ahead_run <= '0;
     end else if (replay_ltp) begin
       ahead_run <= '0;
     end else if (ahead_ltp) begin
@@ -218,12 +286,13 @@
 
   // DAMAGE MARKS
   // A resynchronisation marks open packets before the first pair it releases.
-  // A disable marks them after the release that is running. A bad LTP marks
-  // nothing, because the link replays it and the released stream stays whole.
+  // A disable or an outage marks them after the release that is running. A bad
+  // LTP marks nothing, because the link replays it and the released stream stays
+  // whole.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       damage_pending <= 1'b0;
-    end else if (!enabled) begin
+    end else if (!enabled || outage) begin
       damage_pending <= 1'b1;
     end else if (!release_active) begin
       damage_pending <= 1'b0;
@@ -251,9 +320,9 @@
       count_gap <= 1'b0;
     end else begin
       count_good <= release_ltp;
-      count_crc_err <= ltp_done && !ltp_good;
+      count_crc_err <= ltp_done && !ltp_good && !cut_ltp;
       count_replay <= replay_ltp;
-      count_gap <= resync_ltp;
+      count_gap <= resync_ltp || outage;
     end
   end
 
