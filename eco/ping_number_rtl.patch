diff --git a/rtl/record_output.sv b/rtl/record_output.sv
index 0d02b48..4ea8f8a 100644
--- a/rtl/record_output.sv
+++ b/rtl/record_output.sv
@@ -4,7 +4,8 @@
 // cycle late, which the second skid entry absorbs. Each record carries the
 // picker's alarm flag beside it. An accepted record is registered once as a
 // pop, with its alarm and last flags, and the obstacle alarm and the end of
-// the vote both come from that register.
+// the vote both come from that register. Bits 127:125 carry the ping number,
+// which advances when the last record of a ping is accepted.
 module record_output (
   input  logic         clk,
   input  logic         rst_n,
@@ -51,6 +52,7 @@ module record_output (
   logic         skid_alarm [2];
   logic         next_alarm;
   logic         output_alarm;
+  logic [2:0]   ping_number;
 
   assign next_output = skid_count != 2'd0 ? skid[0] : record;
   assign next_alarm = skid_count != 2'd0 ? skid_alarm[0] : record_alarm;
@@ -62,7 +64,7 @@ module record_output (
     end
   end
 
-  assign rec_tdata = {3'd0, output_data};
+  assign rec_tdata = {ping_number, output_data};
 
   always_ff @(posedge data_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -72,6 +74,18 @@ module record_output (
     end
   end
 
+  // Ping number
+  // The count advances at the edge that accepts the last record, while
+  // rec_tvalid still holds data_clk open. The registered pop comes a cycle
+  // later, when the gate is already shut, so it cannot be used here.
+  always_ff @(posedge data_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ping_number <= '0;
+    end else if (pop && rec_tlast) begin
+      ping_number <= ping_number + 3'd1;
+    end
+  end
+
   // Skid buffer
   // A push never meets a full skid buffer, since the stall of the cycle
   // before already covers a second push.
