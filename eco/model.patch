--- a/model/tracker_model.sv
+++ b/model/tracker_model.sv
@@ -13,6 +13,8 @@
     int unsigned gain_shift;
     int unsigned rise;
     int unsigned decay;
+    int unsigned alarm_range;
+    int unsigned alarm_classes;
   } model_settings_t;
 
   localparam int Rows = 32;
@@ -65,6 +67,7 @@
     logic [7:0]   confidence [Beams];
     logic [127:0] lists      [Beams];
     logic [127:0] records    [Beams];
+    bit           alarms     [Beams];
 
     function new();
       if (K < 3 || K > MaxEntries)
@@ -73,6 +76,7 @@
       foreach (lists[beam]) begin
         lists[beam] = '0;
         records[beam] = '0;
+        alarms[beam] = 0;
       end
     endfunction
 
@@ -355,6 +359,28 @@
       record[123:114] = 10'(beam);
       record[124] = list[126];
       records[beam] = record;
+      alarms[beam] = record_alarms(cfg, record);
+    endfunction
+
+    // Obstacle alarm
+    // Bits 0 to 2 of the class select stand for classes 2 to 4, and a range of 0 turns the alarm off.
+    function bit record_alarms(model_settings_t cfg, logic [127:0] record);
+      int unsigned alarm_range;
+      int unsigned alarm_classes;
+
+      alarm_range = cfg.alarm_range & 'hFFF;
+      alarm_classes = cfg.alarm_classes & 7;
+      for (int i = 0; i < MaxEntries; i++) begin
+        int unsigned entry_class;
+        int unsigned range;
+
+        entry_class = 32'(record[15 * i + 12 +: 3]);
+        range = 32'(record[15 * i +: 12]);
+        if (entry_class >= ClassConsistent && entry_class <= ClassBottom && alarm_classes[entry_class - 2]
+            && range < alarm_range)
+          return 1;
+      end
+      return 0;
     endfunction
 
   endclass
