A hunk whose context no longer matches the frozen sources
--- a/rtl/rudp_ack_receiver.sv
+++ b/rtl/rudp_ack_receiver.sv
@@ -93,7 +93,7 @@
   always_comb begin
     case (word_index)
       4'd0: field_bad = word_data[31:24] != 8'h45 || word_data[15:0] != 16'd40;
-      4'd1: field_bad = word_data[12:0] != 13'd0;
+      4'd1: field_bad = word_data[15] || word_data[12:0] != 13'd0;
       4'd2: field_bad = word_data[23:16] != 8'd17;
       4'd5: field_bad = word_data[15:0] != ack_port;
       4'd6: field_bad = word_data[31:16] != 16'd20;
