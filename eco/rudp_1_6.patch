Release 1.6: a channel applies no acknowledgment until SESSION is written after a
core reset, REVISION reads 2, and the bench has the case. Applied by make eco-src
to a copy of the sources.

diff --git a/model/rudp_model.py b/model/rudp_model.py
index 37070ef..b350b88 100644
--- a/model/rudp_model.py
+++ b/model/rudp_model.py
@@ -270,9 +270,12 @@ def classify_ack(words, ack_port=DEFAULT_ACK_PORT):
 
 @dataclass
 class Window:
-    """Window of one channel once every read has ended."""
+    """Window of one channel once every read has ended.
+
+    session is None from a core reset until software writes SESSION.
+    """
     slots: int = WINDOW_SLOTS
-    session: int = 0
+    session: int = None
     base: int = 0
     next: int = 0
     acknowledged: set = field(default_factory=set)
@@ -288,7 +291,7 @@ class Window:
     def apply(self, session, cum, aligned_bitmap):
         """Apply one dispatched acknowledgment; returns the credits returned."""
         span = (self.next - self.base) & MASK32
-        if session != self.session or (cum - self.base + 1) & MASK32 > span:
+        if self.session is None or session != self.session or (cum - self.base + 1) & MASK32 > span:
             self.dropped += 1
             return None
         self.applied += 1
diff --git a/model/test_model.py b/model/test_model.py
index 8190066..27ef06c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -100,6 +100,14 @@ class WindowTest(unittest.TestCase):
         self.assertEqual(window.apply(1, 9, 0), 0)
         self.assertEqual(window.apply(1, 13, 0), 4)
 
+    def test_no_session_after_reset(self):
+        window = model.Window()
+        window.add(6)
+        self.assertIsNone(window.apply(0, 0xFFFFFFFF, model.align_bitmap(0xFFFFFFFF, 0x003E)))
+        self.assertEqual(window.dropped, 1)
+        window.session = 0x9A
+        self.assertEqual(window.apply(0x9A, 5, 0), 6)
+
     def test_alignment(self):
         self.assertEqual(model.align_bitmap(14, 0x0001), 1 << 15)
         self.assertEqual(model.align_bitmap(15, 0x0003), 0x0003)
diff --git a/rtl/rudp_channel.sv b/rtl/rudp_channel.sv
index 7b33375..f984cd0 100644
--- a/rtl/rudp_channel.sv
+++ b/rtl/rudp_channel.sv
@@ -115,6 +115,7 @@ module rudp_channel
   // Registers
   logic        enable;
   logic [7:0]  session;
+  logic        session_set;
   logic [47:0] dst_mac;
   logic [47:0] src_mac;
   logic [31:0] src_ip;
@@ -157,6 +158,7 @@ module rudp_channel
     .channel_idle    (segmenter_idle && window_empty),
     .enable          (enable),
     .session         (session),
+    .session_set     (session_set),
     .dst_mac         (dst_mac),
     .src_mac         (src_mac),
     .src_ip          (src_ip),
@@ -271,6 +273,7 @@ module rudp_channel
     .ack_cum         (ack_cum_q),
     .ack_bitmap      (ack_bitmap_q),
     .session         (session),
+    .session_set     (session_set),
     .timeout_buckets (timeout_buckets),
     .timeout_tick    (timeout_tick),
     .start_load      (start_load),
diff --git a/rtl/rudp_channel_regs.sv b/rtl/rudp_channel_regs.sv
index 5e1d58a..b57b5e1 100644
--- a/rtl/rudp_channel_regs.sv
+++ b/rtl/rudp_channel_regs.sv
@@ -19,6 +19,7 @@ module rudp_channel_regs (
   input  logic        channel_idle,
   output logic        enable,
   output logic [7:0]  session,
+  output logic        session_set,
   output logic [47:0] dst_mac,
   output logic [47:0] src_mac,
   output logic [31:0] src_ip,
@@ -76,6 +77,16 @@ module rudp_channel_regs (
     .value      (session)
   );
 
+  // Until SESSION is written after a reset, the reset value is no session
+  // of this run, so the window drops every acknowledgment.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      session_set <= 1'b0;
+    end else if (write_access && reg_addr == SESSION) begin
+      session_set <= 1'b1;
+    end
+  end
+
   rudp_channel_register #(.WIDTH(16)) u_dst_mac_hi (
     .clk        (clk),
     .reset_n    (reset_n),
diff --git a/rtl/rudp_pkg.sv b/rtl/rudp_pkg.sv
index 2b571b6..d4778af 100644
--- a/rtl/rudp_pkg.sv
+++ b/rtl/rudp_pkg.sv
@@ -27,9 +27,8 @@ package rudp_pkg;
   // Datagram layout on the MAC stream
   localparam int HEADER_WORDS = 13;
 
-  // Metal revision, read in CONFIG[15:8]; every metal-only change raises it.
-  // Release 1.3 keeps 1, the behaviour of release 1.2.1, whose change is now
-  // in the RTL; numbers are given out once across both bases
-  localparam logic [7:0] REVISION = 8'd1;
+  // Revision in metal, read in CONFIG[15:8]. Every change seen at the ports
+  // takes the next number that no release has used, in metal or base layers.
+  localparam logic [7:0] REVISION = 8'd2;
 
 endpackage
diff --git a/rtl/rudp_window.sv b/rtl/rudp_window.sv
index 95e183a..5f19d25 100644
--- a/rtl/rudp_window.sv
+++ b/rtl/rudp_window.sv
@@ -18,6 +18,7 @@ module rudp_window
   input  logic [31:0]             ack_cum,
   input  logic [WINDOW_SLOTS-1:0] ack_bitmap,
   input  logic [7:0]              session,
+  input  logic                    session_set,
   input  logic [4:0]              timeout_buckets,
   input  logic [15:0]             timeout_tick,
   input  logic                    start_load,
@@ -131,7 +132,7 @@ module rudp_window
   assign cum_after_freed = |(cum_slots & after_freed);
   assign cum_occupied = |(cum_slots & occupied);
   assign in_range = (same_block && (cum_at_freed || (cum_after_freed && cum_occupied))) || (next_block && !cum_after_freed && cum_occupied);
-  assign apply = ack_valid && ack_session == session && in_range;
+  assign apply = ack_valid && session_set && ack_session == session && in_range;
   assign ack_applied = apply;
   assign ack_dropped = ack_valid && !apply;
 
diff --git a/tb/README.rst b/tb/README.rst
index 614e8be..8c24ca0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,10 +29,10 @@ of a phase every counter is read and compared with the bench's own count.
 
 Every run reads CONFIG once after reset and compares the whole word:
 ``REVISION`` in bits 15:8 must equal the bench's ``EXPECTED_REVISION``
-(0 for release 1.2), ``WINDOW_SLOTS`` must be in bits 4:0, and every
-other bit must be 0. A base built at revision 1 by mistake therefore
-fails every run (``tests/cases/bench/revision_1.patch`` is that mistake,
-for a scratch copy of the tree).
+(2), ``WINDOW_SLOTS`` must be in bits 4:0, and every other bit must be
+0. A base built at revision 1 by mistake therefore fails every run
+(``tests/cases/bench/revision_1.patch`` is that mistake, for a scratch
+copy of the tree).
 
 Outputs are checked for unknown values after reset, ``in_ready``,
 ``ack_ready`` and every ``mac<k>_valid`` must be low while ``rst_n`` is
@@ -116,7 +116,14 @@ resets     Each reset alone and both together in mid-traffic at 160 ns, an
            (the node must ignore a frame under way as it leaves reset),
            an acknowledgment cut by a core reset, error answers and
            RING_OVERRUN during a core reset, and a ring write cut by each
-           reset in every core cycle of its crossing.
+           reset in every core cycle of its crossing. Last, channel 0
+           sends six datagrams in session 0 and stores six more while
+           disabled after a core reset, and a late acknowledgment of the
+           first six (``cum`` 0xFFFF_FFFF, bitmap 0x003E) arrives before
+           SESSION is written. It must count in ACK_DROPPED alone, as must
+           one that arrives between the address writes and SESSION ahead of
+           the first six, and the six new datagrams must reach the farm in
+           session 0x9A once the channel is started.
 ring       Reset value of every register, read-back of every read-write
            field in every channel, read-only and unmapped addresses, error
            answers, frames for other nodes passed two cycles later, cut
diff --git a/tb/rudp_sender_tb.sv b/tb/rudp_sender_tb.sv
index c230dba..f9d68b2 100644
--- a/tb/rudp_sender_tb.sv
+++ b/tb/rudp_sender_tb.sv
@@ -123,6 +123,7 @@ module rudp_sender_tb;
 
   Farm_channel farm [4];
   channel_config_t channel_config [4];
+  bit session_written [4];
   bit [15:0] ack_port = DEFAULT_ACK_PORT;
   int expected_ack_good;
   int expected_ack_format;
@@ -552,7 +553,7 @@ module rudp_sender_tb;
     channel = int'(job.words[7][31:24]);
     node = farm[channel];
     node.good_acks++;
-    if (job.words[7][23:16] != channel_config[channel].session) begin
+    if (!session_written[channel] || job.words[7][23:16] != channel_config[channel].session) begin
       node.sure_drops++;
       return;
     end
@@ -639,6 +640,7 @@ module rudp_sender_tb;
     for (int channel = 0; channel < 4; channel++) begin
       farm[channel] = new(32'h0);
       channel_config[channel] = reset_config();
+      session_written[channel] = 1'b0;
       mac_held[channel] = 1'b0;
     end
     // The farm's own acknowledgments belong to the old session; a test's are kept
@@ -676,6 +678,7 @@ module rudp_sender_tb;
     for (int channel = 0; channel < 4; channel++) begin
       farm[channel] = new(32'h0);
       channel_config[channel] = reset_config();
+      session_written[channel] = 1'b0;
       ready_mode[channel] = READY_ALWAYS;
       ready_pct[channel] = 100;
       mac_held[channel] = 1'b0;
@@ -890,6 +893,9 @@ module rudp_sender_tb;
     end
     status = answer.word0[9:8];
     result = {answer.word2, answer.word3};
+    if (operation == 2'b10 && unit < UNIT_TOP && address == REG_SESSION && status == 2'b01) begin
+      session_written[unit] = 1'b1;
+    end
     if (answer.word0[15:10] != frame.word0[15:10] || answer.word0[7:0] != frame.word0[7:0] || answer.word1 != frame.word1) begin
       fail($sformatf("ring answer %04h %04h does not match the request %04h %04h", answer.word0, answer.word1,
                      frame.word0, frame.word1));
@@ -1093,8 +1099,8 @@ module rudp_sender_tb;
                        channel, applied, dropped, node.good_acks));
       end
       if (dropped < 32'(node.sure_drops)) begin
-        fail($sformatf("%s: channel %0d dropped %0d acknowledgments, at least %0d had a wrong session", what, channel,
-                       dropped, node.sure_drops));
+        fail($sformatf("%s: channel %0d dropped %0d acknowledgments, at least %0d had a wrong session or no SESSION write",
+                       what, channel, dropped, node.sure_drops));
       end
       if (acks_all_apply && dropped != 32'(node.sure_drops)) begin
         fail($sformatf("%s: channel %0d dropped %0d acknowledgments, expected %0d", what, channel, dropped, node.sure_drops));
diff --git a/tb/rudp_sender_tb_runs.svh b/tb/rudp_sender_tb_runs.svh
index b7fb826..c0023e0 100644
--- a/tb/rudp_sender_tb_runs.svh
+++ b/tb/rudp_sender_tb_runs.svh
@@ -1857,6 +1857,122 @@
     wait_cycles(2000);
     traffic_off("resets at the end");
     check_counters("resets at the end");
+
+    late_ack_after_core_reset();
+  endtask
+
+  task write_addresses(int channel, channel_config_t value);
+    bit [2:0] unit;
+    unit = 3'(channel);
+    ring_write(unit, REG_DST_MAC_HI, {16'h0, value.dst_mac[47:32]});
+    ring_write(unit, REG_DST_MAC_LO, value.dst_mac[31:0]);
+    ring_write(unit, REG_SRC_MAC_HI, {16'h0, value.src_mac[47:32]});
+    ring_write(unit, REG_SRC_MAC_LO, value.src_mac[31:0]);
+    ring_write(unit, REG_SRC_IP, value.src_ip);
+    ring_write(unit, REG_DST_IP, value.dst_ip);
+    ring_write(unit, REG_UDP_PORTS, {value.src_port, value.dst_port});
+    ring_write(unit, REG_IP_FIELDS, {16'h0, value.ttl, value.tos});
+  endtask
+
+  // Addresses and ports, then SESSION, then the enable
+  task start_channel(int channel, channel_config_t value);
+    write_addresses(channel, value);
+    ring_write(3'(channel), REG_SESSION, {24'h0, value.session});
+    channel_config[channel] = value;
+    ring_write(3'(channel), REG_CTRL, 32'h1);
+  endtask
+
+  // Channel 0 sends six datagrams in session 0, and an acknowledgment of them with datagram 0 missing is held
+  // in the network. After a core reset the disabled channel stores six new datagrams before SESSION is
+  // written, and the held acknowledgment arrives then. Were it applied, datagrams 1 to 5 of the new run
+  // would count as acknowledged before they were ever picked and would never go out.
+  task late_ack_after_core_reset();
+    channel_config_t value;
+    word_queue_t held;
+
+    $display("resets: late acknowledgment of session 0 after a core reset");
+    set_ready(READY_ALWAYS);
+    fork
+      core_reset(160.0);
+      ring_reset(160.0);
+      begin
+        @(negedge rst_n);
+        queue_word(64'h0, 1'b1);
+      end
+    join
+    wait_cycles(40);
+
+    // First run in session 0. An acknowledgment that comes after the other writes but before SESSION is
+    // dropped as well.
+    value = default_config(0);
+    value.session = 8'h00;
+    write_addresses(0, value);
+    send_words(ack_words(8'd0, 8'h00, 32'hFFFF_FFFF, 16'h0000, ack_port, plain_extras()), 0);
+    wait_acks_sent(400);
+    ring_expect(3'd0, REG_ACK_DROPPED, 32'h1, '1, "resets: acknowledgment before SESSION, ACK_DROPPED");
+    ring_expect(3'd0, REG_ACK_APPLIED, 32'h0, '1, "resets: acknowledgment before SESSION, ACK_APPLIED");
+    ring_write(3'd0, REG_SESSION, {24'h0, value.session});
+    channel_config[0] = value;
+    ring_write(3'd0, REG_CTRL, 32'h1);
+    next_event = 32'hFFFF_FFFC;
+    for (int index = 0; index < 6; index++) begin
+      queue_for_channel(0, 1);
+    end
+    wait_until_sent(0, 6, 2000, "resets: session 0 before the core reset");
+    wait_quiet(4000, "resets: session 0 before the core reset");
+    check_counters("resets: session 0 before the core reset");
+    held = ack_words(8'd0, 8'h00, 32'hFFFF_FFFF, 16'h003E, ack_port, plain_extras());
+
+    // Core reset alone; the dummy and six fragments wait at the intake for in_ready
+    fork
+      core_reset(160.0);
+      begin
+        @(negedge rst_n);
+        queue_word(64'h0, 1'b1);
+        for (int index = 0; index < 6; index++) begin
+          queue_for_channel(0, 1);
+        end
+      end
+    join
+    wait_cycles(30);
+    ring_expect(3'd0, REG_SESSION, 32'h0, '1, "resets: late acknowledgment, SESSION before it");
+    ring_expect(3'd0, REG_CTRL, 32'h0, '1, "resets: late acknowledgment, CTRL before it");
+    ring_expect(3'd0, REG_NEXT_SEQ, 32'd6, '1, "resets: late acknowledgment, NEXT_SEQ before it");
+
+    // The held acknowledgment, 300 cycles after the reset
+    while (cycle < reset_release_cycle + 300) begin
+      @(posedge clk);
+    end
+    send_words(held, 0);
+    wait_acks_sent(400);
+    if (expected_ack_good != 1) begin
+      fail($sformatf("resets: %0d good acknowledgments delivered after the core reset, expected the late one alone",
+                     expected_ack_good));
+    end
+    ring_expect(3'd0, REG_ACK_DROPPED, 32'h1, '1, "resets: late acknowledgment, ACK_DROPPED");
+    ring_expect(3'd0, REG_ACK_APPLIED, 32'h0, '1, "resets: late acknowledgment, ACK_APPLIED");
+    ring_expect(3'd0, REG_BASE_SEQ, 32'h0, '1, "resets: late acknowledgment, BASE_SEQ");
+    ring_expect(3'd0, REG_NEXT_SEQ, 32'd6, '1, "resets: late acknowledgment, NEXT_SEQ");
+
+    // Start-up in session 0x9A; all six go out and are acknowledged
+    value.session = 8'h9A;
+    start_channel(0, value);
+    wait_until_sent(0, 6, 2000, "resets: after the late acknowledgment");
+    wait_quiet(4000, "resets: after the late acknowledgment");
+    for (int offset = 0; offset < 6; offset++) begin
+      if (!farm[0].copies.exists(offset)) begin
+        fail($sformatf("resets: datagram %0d never reached the farm after the late acknowledgment", offset));
+      end else if (farm[0].copies[offset].words[12][15:8] != 8'h9A) begin
+        fail($sformatf("resets: datagram %0d carried session %02h after the late acknowledgment, expected 9a", offset,
+                       farm[0].copies[offset].words[12][15:8]));
+      end
+    end
+    if (farm[0].first_sends != 6 || farm[0].resends != 0 || farm[0].sure_drops != 1) begin
+      fail($sformatf("resets: after the late acknowledgment channel 0 sent %0d datagrams and %0d resends, the bench counted %0d drops",
+                     farm[0].first_sends, farm[0].resends, farm[0].sure_drops));
+    end
+    ring_expect(3'd0, REG_ACK_DROPPED, 32'h1, '1, "resets: after the late acknowledgment, ACK_DROPPED");
+    check_counters("resets after the late acknowledgment");
   endtask
 
   // ring
diff --git a/tb/rudp_tb_pkg.sv b/tb/rudp_tb_pkg.sv
index 105b8d8..8ac3d7d 100644
--- a/tb/rudp_tb_pkg.sv
+++ b/tb/rudp_tb_pkg.sv
@@ -63,8 +63,8 @@ package rudp_tb_pkg;
   localparam bit [31:0] DEFAULT_TIMEOUT = 32'h0010_03E8;
   localparam bit [31:0] DEFAULT_IP_FIELDS = 32'h0000_4000;
 
-  // Release 1.2.1 reads REVISION 1; each metal-only change raises it
-  localparam bit [7:0] EXPECTED_REVISION = 8'd1;
+  // REVISION that CONFIG must report for this RTL
+  localparam bit [7:0] EXPECTED_REVISION = 8'd2;
   localparam bit [31:0] CONFIG_VALUE = {16'h0, EXPECTED_REVISION, 3'h0, 5'(WINDOW_SLOTS)};
 
   // Internet checksum
