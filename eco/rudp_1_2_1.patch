Release 1.2.1, the first metal-only change of release 1.2. An acknowledgment
whose reserved IPv4 flag (word 1, bit 15) is set is dropped whole and counted
in ACK_BAD_FORMAT, and REVISION reads 1. The patch changes the RTL, the
reference model's check and the testbench, whose expected revision becomes 1
and whose bad_acks run gains a case with the reserved flag in mid-traffic.
The folder tests/cases stays as it is, because the bench reads it from the
project's root. The patch was made with git diff from a branch holding the
change. Apply it to a copy of the tree, from its root, with patch -p1.

diff --git a/model/rudp_model.py b/model/rudp_model.py
index 89e4ed1..b348a86 100644
--- a/model/rudp_model.py
+++ b/model/rudp_model.py
@@ -247,7 +247,7 @@ def classify_ack(words, ack_port=DEFAULT_ACK_PORT):
     fixed = [
         words[0] >> 24 == 0x45,
         words[0] & 0xFFFF == 40,
-        words[1] & 0x3FFF == 0,
+        words[1] & 0xBFFF == 0,
         (words[2] >> 16) & 0xFF == 17,
         words[5] & 0xFFFF == ack_port,
         words[6] >> 16 == 20,
diff --git a/model/test_model.py b/model/test_model.py
index f646037..f1352e8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -68,7 +68,7 @@ class AckTest(unittest.TestCase):
         words = model.ack_words(1, 2, 3, 4, flags=0xC000)
         self.assertEqual(words[1] & 0xFFFF, 0xC000)
         self.assertEqual(model.ones_sum(model.halfwords_of(words[0:5])), 0xFFFF)
-        self.assertEqual(model.classify_ack(words), model.ACK_GOOD)
+        self.assertEqual(model.classify_ack(words), model.ACK_BAD_FORMAT)
 
     def test_zero_checksum_sent_as_ones(self):
         for ignored in range(0x10000):
diff --git a/rtl/rudp_ack_receiver.sv b/rtl/rudp_ack_receiver.sv
index e25a9af..a13b307 100644
--- a/rtl/rudp_ack_receiver.sv
+++ b/rtl/rudp_ack_receiver.sv
@@ -93,7 +93,7 @@ module rudp_ack_receiver
   always_comb begin
     case (word_index)
       4'd0: field_bad = word_data[31:24] != 8'h45 || word_data[15:0] != 16'd40;
-      4'd1: field_bad = word_data[13:0] != 14'd0;
+      4'd1: field_bad = word_data[15] || word_data[13:0] != 14'd0;
       4'd2: field_bad = word_data[23:16] != 8'd17;
       4'd5: field_bad = word_data[15:0] != ack_port;
       4'd6: field_bad = word_data[31:16] != 16'd20;
diff --git a/rtl/rudp_pkg.sv b/rtl/rudp_pkg.sv
index 4fcd95f..5a6eca2 100644
--- a/rtl/rudp_pkg.sv
+++ b/rtl/rudp_pkg.sv
@@ -18,6 +18,6 @@ package rudp_pkg;
   localparam int HEADER_WORDS = 13;
 
   // Metal revision, read in CONFIG[15:8]; every metal-only change raises it
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [7:0] REVISION = 8'd1;
 
 endpackage
diff --git a/tb/rudp_sender_tb_runs.svh b/tb/rudp_sender_tb_runs.svh
index 3be3d40..cf1202e 100644
--- a/tb/rudp_sender_tb_runs.svh
+++ b/tb/rudp_sender_tb_runs.svh
@@ -559,7 +559,7 @@
 
     words = good;
     words[1][15] = 1'b1;
-    send_and_wait(fix_checksums(words), VERDICT_GOOD, "reserved flag bit set");
+    send_and_wait(fix_checksums(words), VERDICT_FORMAT, "reserved flag bit set");
     words = good;
     words[0][31:24] = 8'h46;
     send_and_wait(fix_checksums(words), VERDICT_FORMAT, "IHL 6");
@@ -654,6 +654,8 @@
     wait_cycles(50);
     check_counters("bad_acks");
     ring_expect(3'd1, REG_ACK_APPLIED, 32'(farm[1].good_acks - dropped), '1, "bad_acks: channel 1 ACK_APPLIED");
+    flagged_ack_in_traffic(2);
+    check_counters("bad_acks after the reserved flag in traffic");
 
     // An acknowledgment of the old session after a core reset
     core_reset(160.0);
@@ -716,6 +718,114 @@
     end
   endtask
 
+  bit feeding_others = 1'b0;
+
+  task feed_others(int channel);
+    while (feeding_others) begin
+      if (intake_queue.size() < 200) begin
+        queue_for_channel((channel + 1 + int'($urandom_range(2, 0))) % 4, int'($urandom_range(120, 1)));
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // An acknowledgment with the reserved flag set, sent to a channel with a full window while the other three
+  // carry traffic, must free nothing; a fragment behind the window stays out until a good acknowledgment
+  task flagged_ack_in_traffic(int channel);
+    Farm_channel node;
+    bit [2:0] unit;
+    bit [31:0] base;
+    bit [31:0] applied;
+    bit [31:0] dropped;
+    bit [31:0] sum;
+    int format_before;
+    int others_before;
+    int others_after;
+    int sent;
+    word_queue_t flagged;
+
+    node = farm[channel];
+    unit = 3'(channel);
+    node.auto_ack = 1'b0;
+    base = node.seq_of(node.first_next);
+    sent = node.first_sends;
+    for (int index = 0; index < WINDOW_SLOTS; index++) begin
+      queue_for_channel(channel, 1);
+    end
+    wait_until_sent(channel, sent + WINDOW_SLOTS, 4000, "reserved flag: window fill");
+    ring_read(unit, REG_ACK_APPLIED, applied);
+    ring_read(unit, REG_ACK_DROPPED, dropped);
+
+    flagged = ack_words(8'(channel), channel_config[channel].session, node.seq_of(node.first_next - 1), 16'h0,
+                        ack_port, plain_extras());
+    flagged[1][15] = 1'b1;
+    flagged = fix_checksums(flagged);
+    sum = 0;
+    for (int index = 0; index < 5; index++) begin
+      sum = add_word(sum, flagged[index]);
+    end
+    if (fold(sum) != 16'hFFFF || classify_ack(flagged, ack_port) != VERDICT_FORMAT) begin
+      fail("bad_acks: the bench's acknowledgment with the reserved flag is not a format fault alone");
+    end
+
+    // Sent once the others' datagrams and acknowledgments are flowing
+    feeding_others = 1'b1;
+    fork
+      feed_others(channel);
+    join_none
+    wait_cycles(600);
+    others_before = 0;
+    for (int other = 0; other < 4; other++) begin
+      others_before += other == channel ? 0 : farm[other].first_sends;
+    end
+    format_before = expected_ack_format;
+    send_words(flagged, 0);
+    for (int waited = 0; waited < 400 && expected_ack_format == format_before; waited++) begin
+      @(posedge clk);
+    end
+    if (expected_ack_format != format_before + 1) begin
+      fail("bad_acks: the acknowledgment with the reserved flag was not delivered");
+    end
+    wait_cycles(20);
+    ring_expect(unit, REG_BASE_SEQ, base, '1, "bad_acks: reserved flag in traffic, BASE_SEQ");
+    ring_expect(unit, REG_ACK_APPLIED, applied, '1, "bad_acks: reserved flag in traffic, ACK_APPLIED");
+    ring_expect(unit, REG_ACK_DROPPED, dropped, '1, "bad_acks: reserved flag in traffic, ACK_DROPPED");
+    ring_expect(UNIT_TOP, REG_ACK_BAD_FORMAT, 32'(expected_ack_format), '1,
+                "bad_acks: reserved flag in traffic, ACK_BAD_FORMAT");
+    others_after = 0;
+    for (int other = 0; other < 4; other++) begin
+      others_after += other == channel ? 0 : farm[other].first_sends;
+    end
+    if (others_after == others_before) begin
+      fail("bad_acks: no other channel sent a datagram around the acknowledgment with the reserved flag");
+    end
+    $display("bad_acks: %0d datagrams of the other channels went out around the acknowledgment with the reserved flag",
+             others_after - others_before);
+
+    // One more fragment must wait for a credit
+    feeding_others = 1'b0;
+    queue_for_channel(channel, 1);
+    for (int waited = 0; waited < 6000 && intake_queue.size() != 0; waited++) begin
+      @(posedge clk);
+    end
+    wait_cycles(200);
+    ring_expect(unit, REG_FRAGMENTS, 32'(channel_fragments[channel] - 1), '1,
+                "bad_acks: reserved flag in traffic, FRAGMENTS with a full window");
+    if (node.first_sends != sent + WINDOW_SLOTS) begin
+      fail($sformatf("bad_acks: channel %0d sent %0d datagrams past a full window after the reserved flag", channel,
+                     node.first_sends - sent - WINDOW_SLOTS));
+    end
+
+    // A good acknowledgment of the same window frees it, and the waiting fragment goes out
+    send_ack(channel, node.first_next - 1, 16'h0);
+    wait_until_sent(channel, sent + WINDOW_SLOTS + 1, 2000, "reserved flag: after the good acknowledgment");
+    ring_expect(unit, REG_BASE_SEQ, base + 32'(WINDOW_SLOTS), '1, "bad_acks: good acknowledgment after the flag, BASE_SEQ");
+    ring_expect(unit, REG_ACK_APPLIED, applied + 1, '1, "bad_acks: good acknowledgment after the flag, ACK_APPLIED");
+    node.auto_ack = 1'b1;
+    send_ack(channel, node.first_next - 1, 16'h0);
+    wait_quiet(20000, "bad_acks after the reserved flag");
+  endtask
+
   // Datagram 0 and the rest of the window stored with the MAC stopped, one more datagram and a fragment for
   // channel 2 behind it, then the old acknowledgment
   task old_ack_on_full_window(bit [7:0] old_session, word_queue_t held);
diff --git a/tb/rudp_tb_pkg.sv b/tb/rudp_tb_pkg.sv
index 015b996..105b8d8 100644
--- a/tb/rudp_tb_pkg.sv
+++ b/tb/rudp_tb_pkg.sv
@@ -63,8 +63,8 @@ package rudp_tb_pkg;
   localparam bit [31:0] DEFAULT_TIMEOUT = 32'h0010_03E8;
   localparam bit [31:0] DEFAULT_IP_FIELDS = 32'h0000_4000;
 
-  // Release 1.2 reads REVISION 0; each metal-only change raises it
-  localparam bit [7:0] EXPECTED_REVISION = 8'd0;
+  // Release 1.2.1 reads REVISION 1; each metal-only change raises it
+  localparam bit [7:0] EXPECTED_REVISION = 8'd1;
   localparam bit [31:0] CONFIG_VALUE = {16'h0, EXPECTED_REVISION, 3'h0, 5'(WINDOW_SLOTS)};
 
   // Internet checksum
@@ -223,7 +223,7 @@ package rudp_tb_pkg;
     if (words.size() != ACK_WORDS) begin
       return VERDICT_FORMAT;
     end
-    if (words[0][31:24] != 8'h45 || words[0][15:0] != 16'd40 || words[1][13:0] != 14'h0 ||
+    if (words[0][31:24] != 8'h45 || words[0][15:0] != 16'd40 || words[1][15] || words[1][13:0] != 14'h0 ||
         words[2][23:16] != 8'd17 || words[5][15:0] != ack_port || words[6][31:16] != 16'd20 ||
         words[7][31:24] > 8'd3) begin
       return VERDICT_FORMAT;
