diff --git a/rtl/bottom_tracker.sv b/rtl/bottom_tracker.sv
index e8a3942..ffa00ea 100644
--- a/rtl/bottom_tracker.sv
+++ b/rtl/bottom_tracker.sv
@@ -59,6 +59,7 @@ module bottom_tracker
   logic      clear_start;
   logic      framing_error;
   logic      vote_done;
+  logic      obstacle_alarm;
 
   settings_t settings_copy;
   logic      clear_copy;
@@ -66,6 +67,7 @@ module bottom_tracker
   logic      settings_busy;
   logic      ping_done_set;
   logic      framing_error_set;
+  logic      obstacle_alarm_set;
 
   host_registers u_host (
     .hclk              (hclk),
@@ -87,7 +89,8 @@ module bottom_tracker
     .apply             (apply),
     .settings_busy     (settings_busy),
     .ping_done_set     (ping_done_set),
-    .framing_error_set (framing_error_set)
+    .framing_error_set (framing_error_set),
+    .obstacle_alarm_set (obstacle_alarm_set)
   );
 
   settings_crossing u_settings (
@@ -110,10 +113,12 @@ module bottom_tracker
     .rst_n             (core_rst_n),
     .ping_done         (vote_done),
     .framing_error     (framing_error),
+    .obstacle_alarm    (obstacle_alarm),
     .hclk              (hclk),
     .hresetn           (hresetn),
     .ping_done_set     (ping_done_set),
-    .framing_error_set (framing_error_set)
+    .framing_error_set (framing_error_set),
+    .obstacle_alarm_set (obstacle_alarm_set)
   );
 
   // Detection
@@ -316,12 +321,15 @@ module bottom_tracker
     .scan_en    (scan_en),
     .push       (record_push),
     .record     (record),
+    .alarm_range   (active_settings.alarm_range),
+    .alarm_classes (active_settings.alarm_classes),
     .stall      (stall),
     .rec_tdata  (rec_tdata),
     .rec_tvalid (rec_tvalid),
     .rec_tlast  (rec_tlast),
     .rec_tready (rec_tready),
-    .vote_done  (vote_done)
+    .vote_done  (vote_done),
+    .obstacle_alarm (obstacle_alarm)
   );
 
   // Vote latency
diff --git a/rtl/event_crossing.sv b/rtl/event_crossing.sv
index 71b5de2..98f4876 100644
--- a/rtl/event_crossing.sv
+++ b/rtl/event_crossing.sv
@@ -1,27 +1,38 @@
-// Carries the ping-done and framing-error events from clk to hclk, each by
-// its own four-phase handshake. An event raises its request only when the
-// handshake is idle, and one that occurs while it is busy is held until
-// then, so events that meet are reported once. After hresetn is released,
-// a request already high in the first hclk cycle is acknowledged without a
-// status pulse, because its event was reported before the reset or arrived
-// during it.
+// Carries the ping-done, framing-error and obstacle-alarm events from clk to
+// hclk, each by its own four-phase handshake. An event raises its request
+// only when the handshake is idle, and one that occurs while it is busy is
+// held until then, so events that meet are reported once. After hresetn is
+// released, a request already high in the first hclk cycle is acknowledged
+// without a status pulse, because its event was reported before the reset or
+// arrived during it.
 module event_crossing (
   input  logic clk,
   input  logic rst_n,
   input  logic ping_done,
   input  logic framing_error,
+  input  logic obstacle_alarm,
 
   input  logic hclk,
   input  logic hresetn,
   output logic ping_done_set,
-  output logic framing_error_set
+  output logic framing_error_set,
+  output logic obstacle_alarm_set
 );
 
-  logic [1:0] occurred;
-  logic [1:0] status_set;
+  logic [2:0] occurred;
+  logic [2:0] status_set;
+  logic [2:0] unreported;
+  logic [2:0] blocked;
   logic       started;
 
-  assign occurred = {framing_error, ping_done};
+  assign occurred = {obstacle_alarm, framing_error, ping_done};
+
+  // Ping done waits for the alarm
+  // The alarm and ping-done requests cross in separate synchronizers, which
+  // can resolve one hclk cycle apart. Ping done is therefore sent only when
+  // the alarm channel holds no event that the fabric has not yet taken, so
+  // the host never sees PING_DONE before an alarm of the same ping.
+  assign blocked = {2'b00, unreported[2]};
 
   // First fabric cycle after reset
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -32,7 +43,7 @@ module event_crossing (
     end
   end
 
-  for (genvar i = 0; i < 2; i++) begin : g_event
+  for (genvar i = 0; i < 3; i++) begin : g_event
     logic held;
     logic send;
     logic request;
@@ -41,7 +52,8 @@ module event_crossing (
     logic acknowledge_sync;
 
     // Core side
-    assign send = (occurred[i] | held) & ~request & ~acknowledge_sync;
+    assign send = (occurred[i] | held) & ~request & ~acknowledge_sync & ~blocked[i];
+    assign unreported[i] = occurred[i] | held | (request & ~acknowledge_sync);
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -89,5 +101,6 @@ module event_crossing (
 
   assign ping_done_set     = status_set[0];
   assign framing_error_set = status_set[1];
+  assign obstacle_alarm_set = status_set[2];
 
 endmodule
diff --git a/rtl/host_registers.sv b/rtl/host_registers.sv
index cfe6791..ce95677 100644
--- a/rtl/host_registers.sv
+++ b/rtl/host_registers.sv
@@ -27,7 +27,8 @@ module host_registers
   output logic        apply,
   input  logic        settings_busy,
   input  logic        ping_done_set,
-  input  logic        framing_error_set
+  input  logic        framing_error_set,
+  input  logic        obstacle_alarm_set
 );
 
   localparam logic [5:0] CONTROL     = 6'h00;
@@ -38,6 +39,7 @@ module host_registers
   localparam logic [5:0] DETECTION   = 6'h05;
   localparam logic [5:0] VOTE        = 6'h06;
   localparam logic [5:0] SEABED      = 6'h07;
+  localparam logic [5:0] ALARM       = 6'h08;
 
   // Address phase
   logic       transfer;
@@ -72,6 +74,7 @@ module host_registers
   logic detection_write;
   logic vote_write;
   logic seabed_write;
+  logic alarm_write;
   logic length_in_range;
   logic apply_request;
   logic apply_ignored;
@@ -83,6 +86,7 @@ module host_registers
   assign detection_write = write_phase & (data_address == DETECTION);
   assign vote_write      = write_phase & (data_address == VOTE);
   assign seabed_write    = write_phase & (data_address == SEABED);
+  assign alarm_write     = write_phase & (data_address == ALARM);
 
   assign length_in_range = (ahb_wdata[12:0] >= 13'd64) & (ahb_wdata[12:0] <= 13'd4096);
   assign length_write    = write_phase & (data_address == BEAM_LENGTH) & length_in_range;
@@ -186,11 +190,35 @@ module host_registers
     end
   end
 
+  // ALARM
+  logic [11:0] alarm_range;
+  logic [2:0]  alarm_classes;
+  logic        alarm_clk;
+
+  clock_gate u_alarm_gate (
+    .clk         (hclk),
+    .enable      (alarm_write),
+    .test_enable (scan_en),
+    .gated_clk   (alarm_clk)
+  );
+
+  always_ff @(posedge alarm_clk or negedge hresetn) begin
+    if (!hresetn) begin
+      alarm_range   <= SETTINGS_RESET.alarm_range;
+      alarm_classes <= SETTINGS_RESET.alarm_classes;
+    end else begin
+      alarm_range   <= ahb_wdata[11:0];
+      alarm_classes <= ahb_wdata[18:16];
+    end
+  end
+
   // Settings copy
   settings_t register_settings;
   logic      copy_clk;
 
   assign register_settings = '{
+    alarm_range:   alarm_range,
+    alarm_classes: alarm_classes,
     beam_length: beam_length,
     factor:      factor,
     hysteresis:  hysteresis,
@@ -218,18 +246,18 @@ module host_registers
   end
 
   // Interrupts
-  logic [3:0] irq_status;
-  logic [3:0] irq_enable;
-  logic [3:0] status_set;
-  logic [3:0] status_clear;
+  logic [4:0] irq_status;
+  logic [4:0] irq_enable;
+  logic [4:0] status_set;
+  logic [4:0] status_clear;
   logic       enable_clk;
 
-  assign status_set   = {length_refused, apply_ignored, framing_error_set, ping_done_set};
-  assign status_clear = status_write ? ahb_wdata[3:0] : 4'b0;
+  assign status_set   = {obstacle_alarm_set, length_refused, apply_ignored, framing_error_set, ping_done_set};
+  assign status_clear = status_write ? ahb_wdata[4:0] : 5'b0;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      irq_status <= 4'b0;
+      irq_status <= 5'b0;
       irq        <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~status_clear) | status_set;
@@ -246,9 +274,9 @@ module host_registers
 
   always_ff @(posedge enable_clk or negedge hresetn) begin
     if (!hresetn) begin
-      irq_enable <= 4'b0;
+      irq_enable <= 5'b0;
     end else begin
-      irq_enable <= ahb_wdata[3:0];
+      irq_enable <= ahb_wdata[4:0];
     end
   end
 
@@ -265,12 +293,13 @@ module host_registers
   always_comb begin
     case (read_address)
       STATUS:      read_value = {31'b0, settings_busy};
-      IRQ_STATUS:  read_value = {28'b0, irq_status};
-      IRQ_ENABLE:  read_value = {28'b0, irq_enable};
+      IRQ_STATUS:  read_value = {27'b0, irq_status};
+      IRQ_ENABLE:  read_value = {27'b0, irq_enable};
       BEAM_LENGTH: read_value = {19'b0, beam_length};
       DETECTION:   read_value = {hysteresis, 8'b0, factor};
       VOTE:        read_value = {10'b0, vote_min, tol_slope, tol_base};
       SEABED:      read_value = {decay, rise, 1'b0, gain_shift, gate};
+      ALARM:       read_value = {13'b0, alarm_classes, 4'b0, alarm_range};
       default:     read_value = 32'b0;
     endcase
   end
diff --git a/rtl/record_output.sv b/rtl/record_output.sv
index 1ed8b66..aea02f3 100644
--- a/rtl/record_output.sv
+++ b/rtl/record_output.sv
@@ -1,19 +1,25 @@
 // Records leave through an output register backed by a two-entry skid
 // buffer. The stall is registered from the skid count of the cycle before,
 // so rec_tready reaches only this stage's control and the pipeline stops one
-// cycle late, which the second skid entry absorbs.
+// cycle late, which the second skid entry absorbs. Each record carries an
+// alarm flag beside it, set at push when one of its entries is of a selected
+// class and nearer than the alarm range, and an accepted record with the flag
+// set raises the obstacle alarm.
 module record_output (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         push,
   input  logic [124:0] record,
+  input  logic [11:0]  alarm_range,
+  input  logic [2:0]   alarm_classes,
   output logic         stall,
   output logic [127:0] rec_tdata,
   output logic         rec_tvalid,
   output logic         rec_tlast,
   input  logic         rec_tready,
-  output logic         vote_done
+  output logic         vote_done,
+  output logic         obstacle_alarm
 );
 
   localparam logic [9:0] LAST_BEAM = 10'd1023;
@@ -36,16 +42,40 @@ module record_output (
     .gated_clk   (data_clk)
   );
 
+  // Alarm flag
+  logic [5:0] class_selected;
+  logic [5:0] below_range;
+  logic       record_alarm;
+
+  always_comb begin
+    for (int entry = 0; entry < 6; entry++) begin
+      case (record[15*entry + 12 +: 3])
+        3'd2:    class_selected[entry] = alarm_classes[0];
+        3'd3:    class_selected[entry] = alarm_classes[1];
+        3'd4:    class_selected[entry] = alarm_classes[2];
+        default: class_selected[entry] = 1'b0;
+      endcase
+      below_range[entry] = record[15*entry +: 12] < alarm_range;
+    end
+  end
+
+  assign record_alarm = |(class_selected & below_range);
+
   // Output register
   logic [124:0] skid [2];
   logic [124:0] next_output;
   logic [124:0] output_data;
+  logic         skid_alarm [2];
+  logic         next_alarm;
+  logic         output_alarm;
 
   assign next_output = skid_count != 2'd0 ? skid[0] : record;
+  assign next_alarm = skid_count != 2'd0 ? skid_alarm[0] : record_alarm;
 
   always_ff @(posedge data_clk) begin
     if (output_free) begin
       output_data <= next_output;
+      output_alarm <= next_alarm;
     end
   end
 
@@ -66,14 +96,18 @@ module record_output (
     if (output_free) begin
       if (skid_count == 2'd2) begin
         skid[0] <= skid[1];
+        skid_alarm[0] <= skid_alarm[1];
       end else if (push) begin
         skid[0] <= record;
+        skid_alarm[0] <= record_alarm;
       end
     end else if (push) begin
       if (skid_count == 2'd0) begin
         skid[0] <= record;
+        skid_alarm[0] <= record_alarm;
       end else begin
         skid[1] <= record;
+        skid_alarm[1] <= record_alarm;
       end
     end
   end
@@ -85,6 +119,7 @@ module record_output (
       skid_count <= '0;
       stall <= 1'b0;
       vote_done <= 1'b0;
+      obstacle_alarm <= 1'b0;
     end else begin
       if (output_free) begin
         rec_tvalid <= skid_count != 2'd0 || push;
@@ -96,6 +131,7 @@ module record_output (
       end
       stall <= skid_count != 2'd0;
       vote_done <= pop && rec_tlast;
+      obstacle_alarm <= pop && output_alarm;
     end
   end
 
diff --git a/rtl/tracker_pkg.sv b/rtl/tracker_pkg.sv
index 81b9bf3..38f56cf 100644
--- a/rtl/tracker_pkg.sv
+++ b/rtl/tracker_pkg.sv
@@ -1,6 +1,10 @@
 package tracker_pkg;
 
+  // The alarm fields come first, so that the other fields keep their bit
+  // positions and the settings registers their names.
   typedef struct packed {
+    logic [11:0] alarm_range;
+    logic [2:0]  alarm_classes;
     logic [12:0] beam_length;
     logic [7:0]  factor;
     logic [15:0] hysteresis;
@@ -14,6 +18,8 @@ package tracker_pkg;
   } settings_t;
 
   localparam settings_t SETTINGS_RESET = '{
+    alarm_range:   12'd0,
+    alarm_classes: 3'b111,
     beam_length: 13'd256,
     factor:      8'h30,
     hysteresis:  16'h0010,
