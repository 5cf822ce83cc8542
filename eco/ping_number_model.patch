diff --git a/model/tracker_model.sv b/model/tracker_model.sv
index b8e8856..71c073f 100644
--- a/model/tracker_model.sv
+++ b/model/tracker_model.sv
@@ -68,11 +68,14 @@ package tracker_model;
     logic [127:0] lists      [Beams];
     logic [127:0] records    [Beams];
     bit           alarms     [Beams];
+    logic [2:0]   ping_number;
+    bit           ping_open;
 
     function new();
       if (K < 3 || K > MaxEntries)
         $error("tracker_ref: K = %0d is outside 3 to 6", K);
       clear_seabed();
+      reset_ping_number();
       foreach (lists[beam]) begin
         lists[beam] = '0;
         records[beam] = '0;
@@ -87,6 +90,24 @@ package tracker_model;
       end
     endfunction
 
+    // Ping number
+    // The number advances when the last record of a voted ping is accepted, and
+    // only the core reset returns it to 0. A caller that does not report the
+    // accepted records gets the advance at the next vote instead, which is
+    // equivalent because the input takes no beat of the next ping before the
+    // last record of the one before has been accepted.
+    function void reset_ping_number();
+      ping_number = '0;
+      ping_open = 0;
+    endfunction
+
+    function void record_accepted(bit last);
+      if (last && ping_open) begin
+        ping_number++;
+        ping_open = 0;
+      end
+    endfunction
+
     // Detection
 
     function logic [127:0] detect_beam(model_settings_t cfg, logic [15:0] samples []);
@@ -215,6 +236,10 @@ package tracker_model;
         if ($isunknown(lists[beam]) || $isunknown(estimate[beam]) || $isunknown(confidence[beam]))
           $error("tracker_ref: list or seabed state of beam %0d is unknown", beam);
 
+      if (ping_open)
+        ping_number++;
+      ping_open = 1;
+
       for (int beam = 0; beam < Beams; beam++)
         vote_beam(cfg, beam);
     endfunction
@@ -358,6 +383,7 @@ package tracker_model;
       record[113:106] = confidence[beam];
       record[123:114] = 10'(beam);
       record[124] = list[126];
+      record[127:125] = ping_number;
       records[beam] = record;
       alarms[beam] = record_alarms(cfg, record);
     endfunction
