--- a/tb/bottom_tracker_tb.sv
+++ b/tb/bottom_tracker_tb.sv
@@ -15,14 +15,16 @@
   localparam logic [7:0] AddressDetection  = 8'h14;
   localparam logic [7:0] AddressVote       = 8'h18;
   localparam logic [7:0] AddressSeabed     = 8'h1C;
+  localparam logic [7:0] AddressAlarm      = 8'h20;
 
   localparam logic [31:0] Apply = 32'h1;
   localparam logic [31:0] Clear = 32'h2;
 
-  localparam logic [3:0] PingDone      = 4'b0001;
-  localparam logic [3:0] FramingError  = 4'b0010;
-  localparam logic [3:0] ApplyIgnored  = 4'b0100;
-  localparam logic [3:0] LengthRefused = 4'b1000;
+  localparam logic [4:0] PingDone      = 5'b00001;
+  localparam logic [4:0] FramingError  = 5'b00010;
+  localparam logic [4:0] ApplyIgnored  = 5'b00100;
+  localparam logic [4:0] LengthRefused = 5'b01000;
+  localparam logic [4:0] ObstacleAlarm = 5'b10000;
 
   localparam int Beams = 1024;
 
@@ -31,9 +33,11 @@
     logic [31:0] detection;
     logic [31:0] vote;
     logic [31:0] seabed;
+    logic [31:0] alarm;
   } register_set_t;
 
-  localparam register_set_t ResetSet = '{32'd256, 32'h0010_0030, 32'h0003_0804, 32'h1020_2040};
+  localparam logic [31:0] AlarmReset = 32'h0007_0000;
+  localparam register_set_t ResetSet = '{32'd256, 32'h0010_0030, 32'h0003_0804, 32'h1020_2040, AlarmReset};
 
   // Clocks
   real  period_ns = 6.45;
@@ -163,6 +167,8 @@
     settings.gain_shift = set.seabed[14:12];
     settings.rise = set.seabed[23:16];
     settings.decay = set.seabed[31:24];
+    settings.alarm_range = set.alarm[11:0];
+    settings.alarm_classes = set.alarm[18:16];
     return settings;
   endfunction
 
@@ -174,6 +180,13 @@
     set.detection = {16'(hysteresis), 8'd0, 8'(factor)};
     set.vote = {10'd0, 6'(vote_min), 8'(slope), 8'(base)};
     set.seabed = {8'(decay), 8'(rise), 1'b0, 3'(gain_shift), 12'(gate)};
+    set.alarm = AlarmReset;
+    return set;
+  endfunction
+
+  // Bits 0 to 2 of classes select classes 2 to 4
+  function automatic register_set_t with_alarm(register_set_t set, int range, int classes);
+    set.alarm = {13'd0, 3'(classes), 4'd0, 12'(range)};
     return set;
   endfunction
 
@@ -416,6 +429,11 @@
 
   int           sink_ready_percent = 100;
   bit           sink_hold = 1'b0;
+  int           sink_budget = -1;
+  bit           expected_alarms [$];
+  int           alarm_events = 0;
+  int           ping_alarm_records = 0;
+  int           ping_masked_records = 0;
   logic [127:0] expected_records [$];
   int           records_pending = 0;
   int           record_index = 0;
@@ -443,6 +461,7 @@
   localparam int ScenarioReacquired = 3;
   localparam int ScenarioDecayed = 4;
   localparam int ScenarioCorners = 5;
+  localparam int ScenarioClosingWall = 6;
 
   int scenario = ScenarioNone;
   int scenario_range = 0;
@@ -530,6 +549,12 @@
           end
         end
       end
+      ScenarioClosingWall:
+        if (in_region)
+          if (record[14:12] == 3'd4 && record[11:0] == 12'(scenario_range))
+            scenario_hits++;
+          else
+            scenario_misses++;
       default: ;
     endcase
   endfunction
@@ -559,6 +584,18 @@
     for (int beam = 0; beam < Beams; beam++)
       expected_records.push_back(model.records[beam]);
     records_pending = Beams;
+
+    // Alarming records, and those that only the class select keeps quiet
+    expected_alarms.delete();
+    ping_alarm_records = 0;
+    ping_masked_records = 0;
+    for (int beam = 0; beam < Beams; beam++) begin
+      expected_alarms.push_back(model.alarms[beam]);
+      if (model.alarms[beam])
+        ping_alarm_records++;
+      else if (any_class_alarms(settings, model.records[beam]))
+        ping_masked_records++;
+    end
     record_index = 0;
     foreach (class_count[i])
       class_count[i] = 0;
@@ -566,6 +603,11 @@
     first_cleared = 0;
   endfunction
 
+  function automatic bit any_class_alarms(model_settings_t settings, logic [127:0] record);
+    settings.alarm_classes = 7;
+    return model.record_alarms(settings, record);
+  endfunction
+
   function automatic void beat_accepted(logic last);
     int length;
 
@@ -609,6 +651,8 @@
       return;
     end
     expected = expected_records.pop_front();
+    if (expected_alarms.pop_front())
+      alarm_events++;
     records_pending--;
     if (rec_tdata !== expected)
       fail($sformatf("ping %0d record %0d differs\n  expected %032h  %s\n  seen     %032h  %s",
@@ -636,12 +680,16 @@
       $display("ping %0d: N %0d, %0d cycles, %0d bottoms, %0d obstacles, %0d consistent, %0d single peaks, %0d full lists, %0d first returns dropped",
                ping_count, active_set.beam_length, ping_cycles, class_count[4], class_count[3], class_count[2],
                class_count[1], full_lists, first_cleared);
+      if (active_set.alarm[11:0] != 0)
+        $display("ping %0d: alarm below %0d on classes %03b, %0d alarming records, %0d kept quiet by the class select",
+                 ping_count, active_set.alarm[11:0], active_set.alarm[18:16], ping_alarm_records, ping_masked_records);
     end
   endfunction
 
   function automatic void core_reset_effects();
     model.clear_seabed();
     expected_records.delete();
+    expected_alarms.delete();
     records_pending = 0;
     record_index = 0;
     input_state = InputIdle;
@@ -734,7 +782,7 @@
     // Record sink
     if (!rst_n)
       rec_tready = random_word() % 2 == 1;
-    else if (sink_hold)
+    else if (sink_hold || sink_budget == 0)
       rec_tready = 1'b0;
     else if (quiet_inputs)
       rec_tready = 1'b1;
@@ -743,8 +791,11 @@
     record_waiting = rst_n && rec_tvalid === 1'b1 && !rec_tready;
     held_data = rec_tdata;
     held_last = rec_tlast;
-    if (rst_n && core_armed && rec_tvalid === 1'b1 && rec_tready)
+    if (rst_n && core_armed && rec_tvalid === 1'b1 && rec_tready) begin
       record_accepted();
+      if (sink_budget > 0)
+        sink_budget--;
+    end
 
     // Beat source
     // A beat once presented stays on the bus until it is taken.
@@ -798,11 +849,16 @@
   int          bus_completed = 0;
   logic [31:0] bus_result [1024];
   bit          bus_result_aborted [1024];
+  int          bus_result_edge [1024];
   int          bus_noise_percent = 0;
   bit          hreset_release_request = 1'b0;
   bit          fabric_armed = 1'b0;
   bit          irq_seen = 1'b0;
   bit          bus_wait_seen = 1'b0;
+  int          hclk_edges = 0;
+  bit          irq_last = 1'b0;
+  int          irq_rises = 0;
+  int          irq_rise_edge = -1;
 
   bus_op_t     address_op;
   bus_op_t     data_op;
@@ -819,6 +875,7 @@
       return;
     bus_result[op.id % 1024] = value;
     bus_result_aborted[op.id % 1024] = aborted;
+    bus_result_edge[op.id % 1024] = hclk_edges;
     bus_completed++;
     progress++;
   endfunction
@@ -836,6 +893,10 @@
     return op.id;
   endfunction
 
+  // Rising hclk edges, so that a transfer's last edge and the edge at which irq rose can be compared
+  always @(posedge hclk)
+    hclk_edges++;
+
   always @(negedge hclk) begin : host_bus
     bit hready;
 
@@ -852,7 +913,12 @@
         fail("ahb_resp is not OKAY");
       if (irq === 1'b1)
         irq_seen = 1'b1;
+      if (irq === 1'b1 && !irq_last) begin
+        irq_rises++;
+        irq_rise_edge = hclk_edges;
+      end
     end
+    irq_last = irq === 1'b1;
 
     if (!hresetn) begin
       // Fabric reset
@@ -988,11 +1054,12 @@
 
   // Host side
   register_set_t register_mirror = ResetSet;
-  logic [3:0]    irq_enable_mirror = '0;
+  logic [4:0]    irq_enable_mirror = '0;
   int            ping_done_checked = 0;
   int            framing_checked = 0;
+  int            alarm_checked = 0;
 
-  task automatic set_irq_enable(logic [3:0] enable);
+  task automatic set_irq_enable(logic [4:0] enable);
     bus_write(AddressIrqEnable, 32'(enable));
     irq_enable_mirror = enable;
   endtask
@@ -1002,6 +1069,9 @@
     bus_write(AddressDetection, set.detection);
     bus_write(AddressVote, set.vote);
     bus_write(AddressSeabed, set.seabed);
+    // ALARM is written only when it changes, so that a run that leaves it at its reset value has the bus traffic of release 1.0.
+    if (set.alarm != register_mirror.alarm)
+      bus_write(AddressAlarm, set.alarm);
     register_mirror = set;
   endtask
 
@@ -1078,13 +1148,13 @@
     end
   endtask
 
-  task automatic check_irq_status(logic [3:0] expected);
+  task automatic check_irq_status(logic [4:0] expected);
     logic [31:0] value;
 
     bus_read(AddressIrqStatus, value);
     if (value !== 32'(expected))
       fail($sformatf("IRQ_STATUS reads %08h, expected %08h", value, 32'(expected)));
-    if (irq !== |(value[3:0] & irq_enable_mirror))
+    if (irq !== |(value[4:0] & irq_enable_mirror))
       fail($sformatf("irq is %b with IRQ_STATUS %08h and IRQ_ENABLE %h", irq, value, irq_enable_mirror));
     if (value != 0) begin
       bus_write(AddressIrqStatus, value);
@@ -1096,8 +1166,8 @@
   endtask
 
   // Events since the last check
-  task automatic expect_events(logic [3:0] extra);
-    logic [3:0] expected;
+  task automatic expect_events(logic [4:0] extra);
+    logic [4:0] expected;
 
     repeat (12) @(negedge hclk);
     expected = extra;
@@ -1105,14 +1175,18 @@
       expected = expected | PingDone;
     if (framing_events != framing_checked)
       expected = expected | FramingError;
+    if (alarm_events != alarm_checked)
+      expected = expected | ObstacleAlarm;
     ping_done_checked = ping_done_events;
     framing_checked = framing_events;
+    alarm_checked = alarm_events;
     check_irq_status(expected);
   endtask
 
   task automatic forget_events();
     ping_done_checked = ping_done_events;
     framing_checked = framing_events;
+    alarm_checked = alarm_events;
   endtask
 
   // Resets
@@ -1317,7 +1391,7 @@
   task automatic run_register_checks();
     logic [31:0] value;
     int id;
-    logic [7:0] unused [4] = '{8'h20, 8'h44, 8'h80, 8'hFC};
+    logic [7:0] unused [4] = '{8'h24, 8'h44, 8'h80, 8'hFC};
 
     check_reset_registers();
 
@@ -1330,10 +1404,10 @@
     check_register(AddressSeabed, 32'hFFFF_7FFF, "SEABED after all ones");
     bus_write(AddressSeabed, 32'h5A5A_A5A5);
     check_register(AddressSeabed, 32'h5A5A_25A5, "SEABED");
-    bus_write(AddressIrqEnable, 32'hFFFF_FFF0);
+    bus_write(AddressIrqEnable, 32'hFFFF_FFE0);
     check_register(AddressIrqEnable, 32'h0, "IRQ_ENABLE after upper bits");
     bus_write(AddressIrqEnable, 32'hFFFF_FFFF);
-    check_register(AddressIrqEnable, 32'hF, "IRQ_ENABLE after all ones");
+    check_register(AddressIrqEnable, 32'h1F, "IRQ_ENABLE after all ones");
     bus_write(AddressStatus, 32'hFFFF_FFFF);
     check_register(AddressStatus, 32'h0, "STATUS after a write");
     bus_write(AddressBeamLength, 32'h0001_0100);
@@ -1688,7 +1762,7 @@
         #100.0;
         void'(bus_post(1'b1, AddressIrqEnable, 32'hF));
         release_fabric_reset();
-        irq_enable_mirror = 4'hF;
+        irq_enable_mirror = 5'hF;
       end
       else
         core_reset(100.0);
@@ -1856,7 +1930,7 @@
     write_id = bus_post(1'b1, AddressIrqEnable, 32'hF);
     release_fabric_reset();
     while (bus_completed <= write_id) @(bus_step);
-    irq_enable_mirror = 4'hF;
+    irq_enable_mirror = 5'hF;
     check_register(AddressIrqEnable, 32'hF, "IRQ_ENABLE written in the first cycle after hresetn");
     check_register(AddressStatus, 32'h0, "STATUS after hresetn");
     check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after hresetn");
@@ -1972,6 +2046,749 @@
     expect_events(0);
   endtask
 
+  // Obstacle alarm
+
+  function automatic register_set_t alarm_set(int length, int vote_min, int gate, int gain_shift, int range,
+                                              int classes);
+    return with_alarm(make_set(length, 48, 16, 2, 0, vote_min, gate, gain_shift, 32, 16), range, classes);
+  endfunction
+
+  // Returns on quiet clutter, one at each nonzero range of a beam, every one a peak at exactly its range.
+  // Two returns of a beam must lie more than 20 cells apart, or the nearer one raises the other's threshold.
+  int near_range [Beams];
+  int far_range [Beams];
+
+  function automatic void clear_returns();
+    foreach (near_range[beam]) begin
+      near_range[beam] = 0;
+      far_range[beam] = 0;
+    end
+  endfunction
+
+  function automatic void generate_returns(int length);
+    fill_clutter(length, 200, 0);
+    for (int beam = 0; beam < Beams; beam++) begin
+      if (far_range[beam] > 0)
+        add_return(beam, far_range[beam], random_between(3000, 8000), 90);
+      if (near_range[beam] > 0)
+        add_return(beam, near_range[beam], random_between(3000, 8000), 90);
+    end
+  endfunction
+
+  function automatic void set_region(ref int ranges [Beams], input int e0, int e1, int a0, int a1, int range);
+    for (int e = e0; e <= e1; e++)
+      for (int a = a0; a <= a1; a++)
+        ranges[32 * e + a] = range;
+  endfunction
+
+  // Records that would alarm under another setting
+  function automatic int records_alarming(register_set_t set);
+    model_settings_t settings;
+    int count;
+
+    settings = model_settings(set);
+    count = 0;
+    for (int beam = 0; beam < Beams; beam++)
+      if (model.record_alarms(settings, model.records[beam]))
+        count++;
+    return count;
+  endfunction
+
+  // Hand-worked records against the model's rule
+  task automatic check_alarm_rule();
+    model_settings_t settings;
+    logic [127:0] record;
+
+    settings = model_settings(ResetSet);
+    record = '0;
+    record[15 * 2 +: 15] = {3'd3, 12'd29};
+    settings.alarm_range = 30;
+    settings.alarm_classes = 3'b010;
+    if (!model.record_alarms(settings, record))
+      fail("model: class 3 at 29 does not alarm below 30");
+    settings.alarm_range = 29;
+    if (model.record_alarms(settings, record))
+      fail("model: class 3 at 29 alarms below 29");
+    settings.alarm_range = 4095;
+    settings.alarm_classes = 3'b101;
+    if (model.record_alarms(settings, record))
+      fail("model: class 3 alarms with classes 2 and 4 selected");
+    record[15 * 5 +: 15] = {3'd1, 12'd5};
+    settings.alarm_classes = 3'b111;
+    settings.alarm_range = 0;
+    if (model.record_alarms(settings, record))
+      fail("model: an alarm with R = 0");
+    record[15 * 2 +: 15] = {3'd4, 12'd100};
+    settings.alarm_range = 101;
+    settings.alarm_classes = 3'b100;
+    if (!model.record_alarms(settings, record))
+      fail("model: class 4 at 100 does not alarm below 101");
+    record[15 * 2 +: 15] = {3'd2, 12'd100};
+    settings.alarm_classes = 3'b011;
+    if (!model.record_alarms(settings, record))
+      fail("model: class 2 at 100 does not alarm below 101");
+    record[15 * 2 +: 15] = '0;
+    settings.alarm_range = 4095;
+    settings.alarm_classes = 3'b111;
+    if (model.record_alarms(settings, record))
+      fail("model: classes 0 and 1 alarm");
+  endtask
+
+  // Record sink
+  task automatic accept_records(int count);
+    sink_budget = count;
+    while (sink_budget > 0) @(stream_step);
+  endtask
+
+  // Records before the next alarming one
+  function automatic int alarm_distance();
+    int run;
+
+    run = 0;
+    while (run < records_pending && !expected_alarms[run])
+      run++;
+    return run;
+  endfunction
+
+  // Accept the records before the next alarming one, and wait until that one is at the port
+  task automatic run_to_next_alarm();
+    accept_records(alarm_distance());
+    while (records_pending > 0 && rec_tvalid !== 1'b1) @(stream_step);
+  endtask
+
+  task automatic run_to_record(int index);
+    accept_records(index - record_index);
+    while (rec_tvalid !== 1'b1) @(stream_step);
+  endtask
+
+  task automatic check_alarm_status(bit expected, string what);
+    logic [31:0] value;
+
+    repeat (12) @(negedge hclk);
+    bus_read(AddressIrqStatus, value);
+    if (value[4] !== expected)
+      fail($sformatf("OBSTACLE_ALARM is %b after %s", value[4], what));
+    if (irq !== |(value[4:0] & irq_enable_mirror))
+      fail($sformatf("irq is %b with IRQ_STATUS %08h and IRQ_ENABLE %h", irq, value, irq_enable_mirror));
+    if (value[4] === 1'b1)
+      bus_write(AddressIrqStatus, 32'(ObstacleAlarm));
+    alarm_checked = alarm_events;
+  endtask
+
+  // The ping's records in runs that end at every change of the model's alarm flag, each an alarming record
+  // alone or a stretch of others, with OBSTACLE_ALARM read after each run. The first alarming record
+  // can be held at the port for stall_cycles first.
+  task automatic step_records(int stall_cycles);
+    bit stall_done;
+
+    stall_done = stall_cycles == 0;
+    while (records_pending > 0) begin
+      int run;
+      bit alarming;
+
+      alarming = expected_alarms[0];
+      run = 1;
+      if (!alarming)
+        while (run < records_pending && !expected_alarms[run])
+          run++;
+
+      if (alarming && !stall_done) begin
+        while (rec_tvalid !== 1'b1) @(stream_step);
+        repeat (stall_cycles) @(negedge clk);
+        check_alarm_status(1'b0, $sformatf("record %0d waited %0d cycles at the port", record_index, stall_cycles));
+        stall_done = 1'b1;
+      end
+
+      accept_records(run);
+      check_alarm_status(alarming, $sformatf("records %0d to %0d, %s", record_index - run, record_index - 1,
+                                             alarming ? "which alarms" : "none of which alarms"));
+    end
+    sink_budget = -1;
+  endtask
+
+  // A ping whose records are checked one alarm at a time
+  task automatic stepped_ping(int length, int stall_cycles);
+    sink_budget = 0;
+    send_ping(length);
+    step_records(stall_cycles);
+    finish_vote();
+    expect_events(0);
+  endtask
+
+  // IRQ_STATUS clears swept across the edge at which OBSTACLE_ALARM is set. The bit is set at the edge before
+  // irq rises, and a clear at or before that edge must leave it set.
+  task automatic clear_against_alarms(int rounds);
+    int meetings;
+
+    meetings = 0;
+    set_irq_enable(ObstacleAlarm);
+    for (int round = 0; round < rounds; round++) begin
+      for (int delay = 0; delay < 8; delay++) begin
+        logic [31:0] value;
+        int write_id;
+        int clear_edge;
+
+        run_to_next_alarm();
+        if (records_pending == 0) begin
+          fail("bench: too few alarming records for the clear sweep");
+          return;
+        end
+        check_alarm_status(1'b0, "the records before the sweep's alarm");
+        irq_rise_edge = -1;
+        @(bus_step);
+        sink_budget = 1;
+        repeat (delay) @(bus_step);
+        write_id = bus_post(1'b1, AddressIrqStatus, 32'(ObstacleAlarm));
+        while (bus_completed <= write_id) @(bus_step);
+        clear_edge = bus_result_edge[write_id % 1024];
+        repeat (12) @(negedge hclk);
+        bus_read(AddressIrqStatus, value);
+        alarm_checked = alarm_events;
+        if (irq_rise_edge < 0)
+          fail($sformatf("alarm lost with a clear at hclk edge %0d", clear_edge));
+        else if (clear_edge < irq_rise_edge) begin
+          if (value[4] !== 1'b1)
+            fail($sformatf("clear at hclk edge %0d removed the alarm set at edge %0d", clear_edge, irq_rise_edge - 1));
+          if (clear_edge == irq_rise_edge - 1)
+            meetings++;
+        end
+        else if (value[4] !== 1'b0)
+          fail($sformatf("OBSTACLE_ALARM still set after a clear at edge %0d, one after it was set", clear_edge));
+        if (value[4] === 1'b1)
+          bus_write(AddressIrqStatus, 32'(ObstacleAlarm));
+      end
+    end
+    $display("alarm: %0d of %0d clears met the edge that set OBSTACLE_ALARM", meetings, 8 * rounds);
+    if (meetings == 0)
+      fail("bench: no clear met the edge that set OBSTACLE_ALARM");
+  endtask
+
+  // Alarming records accepted back to back merge in the held event, so OBSTACLE_ALARM is set once or twice.
+  // IRQ_STATUS is cleared in every cycle meanwhile, so each setting shows as one rise of irq.
+  task automatic alarm_burst(int length);
+    int rises;
+    int last_id;
+
+    run_to_next_alarm();
+    for (int i = 0; i < length; i++)
+      if (i >= records_pending || !expected_alarms[i])
+        fail("bench: the burst's records do not all alarm");
+    check_alarm_status(1'b0, "the records before the burst");
+    set_irq_enable(ObstacleAlarm);
+    rises = irq_rises;
+    for (int i = 0; i < 40; i++)
+      last_id = bus_post(1'b1, AddressIrqStatus, 32'(ObstacleAlarm));
+    repeat (2) @(bus_step);
+    accept_records(length);
+    while (bus_completed <= last_id) @(bus_step);
+    check_alarm_status(1'b0, "the burst and forty clears");
+    rises = irq_rises - rises;
+    $display("alarm: %0d back-to-back alarming records set OBSTACLE_ALARM %0d times", length, rises);
+    if (rises < 1 || rises > 2)
+      fail($sformatf("%0d back-to-back alarms set OBSTACLE_ALARM %0d times, once or twice expected", length, rises));
+  endtask
+
+  task automatic check_alarm_register(logic [31:0] data, logic [31:0] expected);
+    bus_write(AddressAlarm, data);
+    register_mirror.alarm = expected;
+    check_register(AddressAlarm, expected, $sformatf("ALARM after writing %08h", data));
+  endtask
+
+  task automatic run_alarm();
+    register_set_t set;
+    register_set_t quiet;
+    int classes [8] = '{1, 2, 4, 0, 3, 5, 6, 7};
+    int selected;
+
+    reset_both(100.0);
+    check_alarm_rule();
+
+    // Register, reset value and field masks
+    check_register(AddressAlarm, AlarmReset, "ALARM after reset");
+    check_alarm_register(32'hFFFF_FFFF, 32'h0007_0FFF);
+    check_alarm_register(32'h5A5A_A5A5, 32'h0002_05A5);
+    check_alarm_register(32'h0000_0000, 32'h0000_0000);
+    bus_write(AddressIrqEnable, 32'hFFFF_FFFF);
+    check_register(AddressIrqEnable, 32'h1F, "IRQ_ENABLE after all ones");
+    bus_write(AddressIrqEnable, 32'h0000_000F);
+    check_register(AddressIrqEnable, 32'h0F, "IRQ_ENABLE after writing 0F");
+    bus_write(AddressIrqStatus, 32'(ObstacleAlarm));
+    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after clearing bit 4 alone");
+    check_alarm_register(32'h0005_0123, 32'h0005_0123);
+
+    // Every unmapped word, so that no address but 0x20 reaches ALARM
+    for (int address = 'h24; address < 'h100; address += 4) begin
+      bus_write(8'(address), 32'hFFFF_FFFF);
+      check_register(8'(address), 32'h0, $sformatf("address %02h", address));
+    end
+    check_register(AddressAlarm, 32'h0005_0123, "ALARM after writes to every unmapped address");
+    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after writes to every unmapped address");
+    @(negedge hclk);
+    assert_fabric_reset();
+    #100.0;
+    release_fabric_reset();
+    check_register(AddressAlarm, AlarmReset, "ALARM after hresetn");
+    check_register(AddressIrqEnable, 32'h0, "IRQ_ENABLE after hresetn");
+    set_irq_enable(5'h1F);
+
+    // R = 0 with near returns on every beam
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 45);
+    set_region(near_range, 0, 31, 0, 31, 22);
+    set = alarm_set(64, 0, 10, 0, 0, 7);
+    apply(set, 1'b0);
+    settle();
+    generate_returns(64);
+    stepped_ping(64, 0);
+    if (records_alarming(with_alarm(set, 30, 7)) < 1000)
+      fail("bench: the near returns would not alarm below 30");
+
+    // Entries at R - 1 and R, and a long stall over the first alarming record
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 55);
+    for (int beam = 0; beam < Beams; beam++)
+      near_range[beam] = beam % 3 == 0 ? 29 : beam % 3 == 1 ? 30 : 0;
+    set = alarm_set(80, 0, 10, 0, 30, 7);
+    apply(set, 1'b0);
+    settle();
+    generate_returns(80);
+    stepped_ping(80, 3000);
+    if (ping_alarm_records != 342)
+      fail($sformatf("bench: %0d records alarm below 30, the 342 with an entry at 29 expected", ping_alarm_records));
+
+    // R at the ends of its range, with irq off for the alarm
+    for (int beam = 0; beam < Beams; beam++)
+      near_range[beam] = beam % 3 == 0 ? 18 : beam % 3 == 1 ? 19 : 0;
+    apply(with_alarm(set, 19, 7), 1'b0);
+    settle();
+    generate_returns(80);
+    set_irq_enable(5'h0F);
+    stepped_ping(80, 0);
+    if (ping_alarm_records != 342)
+      fail($sformatf("bench: %0d records alarm below 19, the 342 with an entry at 18 expected", ping_alarm_records));
+    apply(with_alarm(set, 4095, 7), 1'b0);
+    settle();
+    generate_returns(80);
+    send_ping(80);
+    finish_vote();
+    expect_events(0);
+    if (ping_alarm_records != Beams)
+      fail($sformatf("bench: %0d records alarm below 4095", ping_alarm_records));
+    apply(with_alarm(set, 1, 7), 1'b0);
+    settle();
+    generate_returns(80);
+    stepped_ping(80, 0);
+    set_irq_enable(5'h1F);
+
+    // Each class select. The seabed is first tracked at 45, at 35 in region C and at 20 in region D. Below
+    // R = 40 the next pings then hold an obstacle (class 3) in region A, a bottom (class 4) in C, a peak beyond
+    // the gate (class 2) in D and single peaks (class 1) at every fourth beam of row 29.
+    set = make_set(64, 48, 16, 2, 0, 1, 10, 0, 64, 4);
+    apply(with_alarm(set, 0, 7), 1'b1);
+    settle();
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 45);
+    set_region(far_range, 8, 10, 20, 22, 35);
+    set_region(far_range, 20, 22, 8, 10, 20);
+    generate_returns(64);
+    stepped_ping(64, 0);
+    set_region(near_range, 3, 5, 3, 5, 22);
+    set_region(far_range, 20, 22, 8, 10, 38);
+    for (int a = 0; a < 32; a += 4)
+      near_range[32 * 29 + a] = 24;
+    foreach (classes[i]) begin
+      apply(with_alarm(set, 40, classes[i]), 1'b0);
+      settle();
+      generate_returns(64);
+      stepped_ping(64, 0);
+      selected = classes[i] % 2 + classes[i] / 2 % 2 + classes[i] / 4;
+      if (ping_alarm_records != 9 * selected)
+        fail($sformatf("bench: %0d records alarm on classes %03b, %0d expected", ping_alarm_records, classes[i],
+                       9 * selected));
+    end
+
+    // A random scene with a low R
+    set = with_alarm(random_set(64), 21, 7);
+    apply(set, 1'b0);
+    settle();
+    generate_ping(standard_scene(64));
+    stepped_ping(64, 0);
+
+    // R changed by APPLY in mid-detection and in mid-vote
+    set = with_alarm(make_set(64, 48, 16, 2, 0, 1, 10, 0, 64, 4), 40, 7);
+    quiet = with_alarm(set, 0, 7);
+    apply(set, 1'b0);
+    settle();
+    generate_returns(64);
+    sink_budget = 0;
+    post_segment(128 * 64, 128 * 64 - 1, 64);
+    while (segment_sent < 3000) @(stream_step);
+    apply(quiet, 1'b0);
+    settle();
+    wait_source();
+    step_records(0);
+    finish_vote();
+    expect_events(0);
+    if (ping_alarm_records == 0)
+      fail("bench: the ping before the change did not alarm");
+    generate_returns(64);
+    send_ping(64);
+    while (record_index < 400) @(stream_step);
+    apply(set, 1'b0);
+    settle();
+    finish_vote();
+    if (records_alarming(set) == 0)
+      fail("bench: the quiet ping would not alarm under the setting applied during it");
+    expect_events(0);
+    generate_returns(64);
+    stepped_ping(64, 0);
+    if (ping_alarm_records == 0)
+      fail("bench: the ping after the change did not alarm");
+
+    // Clears against alarms, then a burst
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 45);
+    for (int beam = 0; beam < 16 * 32; beam += 20)
+      near_range[beam] = 22;
+    set_region(near_range, 20, 20, 4, 13, 22);
+    set = alarm_set(64, 0, 10, 0, 30, 7);
+    apply(set, 1'b0);
+    settle();
+    generate_returns(64);
+    sink_budget = 0;
+    send_ping(64);
+    clear_against_alarms(2);
+    while (record_index + alarm_distance() < 32 * 20 + 4) begin
+      run_to_next_alarm();
+      accept_records(1);
+      check_alarm_status(1'b1, "an alarming record");
+    end
+    alarm_burst(10);
+    step_records(0);
+    finish_vote();
+    expect_events(0);
+
+    run_closing_wall();
+  endtask
+
+  // A wall closing in on forward beams after a clear is each ping's bottom, so only class 4 alarms on it.
+  // A rock in front of a tracked seabed is the bottom in the same way, and an obstacle well short of the
+  // seabed is class 3.
+  task automatic run_closing_wall();
+    register_set_t set;
+    int wall;
+    bit bottom_too;
+
+    set = alarm_set(96, 0, 24, 0, 50, 6);
+    apply(set, 1'b1);
+    settle();
+    set_irq_enable(ObstacleAlarm);
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 75);
+    set_region(far_range, 2, 5, 20, 23, 70);
+    for (int ping = 0; ping < 7; ping++) begin
+      wall = 77 - 8 * ping;
+      bottom_too = ping % 2 == 0;
+      set_region(far_range, 12, 19, 12, 19, wall);
+      if (ping > 0) begin
+        set_region(near_range, 2, 5, 20, 23, 48);
+        set_region(near_range, 25, 27, 2, 5, 30);
+      end
+      apply(with_alarm(set, 50, bottom_too ? 6 : 2), 1'b0);
+      settle();
+      generate_returns(96);
+      scenario_range = wall;
+      start_scenario(ScenarioClosingWall, 12, 19, 12, 19);
+      if (bottom_too) begin
+        send_ping(96);
+        finish_vote();
+        expect_events(0);
+      end
+      else
+        stepped_ping(96, 0);
+      end_scenario($sformatf("wall at %0d as the bottom", wall), 64, 0);
+      $display("alarm: wall at %0d, classes %s, %0d alarming records", wall, bottom_too ? "3 and 4" : "3 alone",
+               ping_alarm_records);
+      if (ping > 0 && ping_alarm_records < (bottom_too && wall < 50 ? 12 + 16 + 64 : 12))
+        fail($sformatf("bench: %0d records alarm with the wall at %0d", ping_alarm_records, wall));
+      if (!bottom_too && wall < 50 && ping_masked_records < 64 + 16)
+        fail("bench: the wall and the rock do not stand below R as class 4");
+    end
+  endtask
+
+  // OBSTACLE_ALARM against PING_DONE at the end of a ping. IRQ_STATUS is read in consecutive hclk cycles from
+  // before the last records, and the first value with PING_DONE must hold OBSTACLE_ALARM.
+  int order_exercised = 0;
+
+  // Counted by the synchronizer jitter that the simulator's runs bind into the bench
+  int synchronizer_holds = 0;
+
+  task automatic order_ping(int alarm_beams [$], bit clear_between, int delay_cycles, int sink_percent);
+    int first_id;
+    int done_read;
+    bit alarm_clear_seen;
+    int rises;
+    string beam_list;
+
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 45);
+    beam_list = "";
+    foreach (alarm_beams[i]) begin
+      near_range[alarm_beams[i]] = 22;
+      beam_list = {beam_list, $sformatf(" %0d", alarm_beams[i])};
+    end
+    generate_returns(64);
+    sink_budget = 0;
+    send_ping(64);
+    run_to_record(alarm_beams[0]);
+    check_alarm_status(1'b0, "the records before the ping's last alarms");
+
+    if (clear_between) begin
+      // First alarm alone, then the rest while its handshake returns
+      rises = irq_rises;
+      accept_records(alarm_beams[1] - alarm_beams[0]);
+      while (irq_rises == rises) @(bus_step);
+      void'(bus_post(1'b1, AddressIrqStatus, 32'(ObstacleAlarm)));
+    end
+    first_id = bus_post(1'b0, AddressIrqStatus, '0);
+    for (int i = 1; i < 48; i++)
+      void'(bus_post(1'b0, AddressIrqStatus, '0));
+    repeat (delay_cycles) @(negedge clk);
+    sink_ready_percent = sink_percent;
+    sink_budget = -1;
+    while (bus_completed < first_id + 48) @(bus_step);
+    sink_ready_percent = 100;
+
+    done_read = -1;
+    alarm_clear_seen = 1'b0;
+    for (int i = 0; i < 48 && done_read < 0; i++) begin
+      logic [31:0] value;
+
+      value = bus_result[(first_id + i) % 1024];
+      if (!value[4])
+        alarm_clear_seen = 1'b1;
+      if (value[0])
+        done_read = i;
+      if (value[0] && !value[4])
+        fail($sformatf("PING_DONE set before OBSTACLE_ALARM, alarms on records%s, read %0d of IRQ_STATUS %08h",
+                       beam_list, i, value));
+    end
+    if (done_read < 0)
+      fail("PING_DONE not set within 48 reads after the last records");
+    if (alarm_clear_seen)
+      order_exercised++;
+    finish_vote();
+    expect_events(0);
+  endtask
+
+  task automatic run_alarm_order();
+    register_set_t set;
+
+    reset_both(100.0);
+    set_irq_enable(ObstacleAlarm);
+    set = alarm_set(64, 0, 10, 0, 30, 7);
+    apply(set, 1'b0);
+    settle();
+
+    // Last record, two before the end, and the one between
+    order_ping('{1023}, 1'b0, 0, 100);
+    order_ping('{1021}, 1'b0, 0, 100);
+    order_ping('{1022}, 1'b0, 0, 100);
+
+    // An earlier alarm whose handshake is returning when the last one comes
+    for (int delay = 0; delay < 6; delay++)
+      order_ping('{1017 + random_below(4), 1023}, 1'b1, delay, 100);
+    order_ping('{1019, 1021}, 1'b1, 0, 100);
+
+    // Random endings with a slow sink
+    for (int i = 0; i < 6; i++) begin
+      int beams [$];
+
+      beams = '{};
+      for (int beam = 1016; beam < 1024; beam++)
+        if (random_below(3) == 0)
+          beams.push_back(beam);
+      if (beams.size() == 0)
+        beams.push_back(1021 + random_below(3));
+      order_ping(beams, 1'b0, 0, random_between(30, 90));
+    end
+    $display("alarm_order: %0d of %0d pings read OBSTACLE_ALARM clear before it was set", order_exercised, 16);
+    $display("alarm_order: %0d synchronizer outputs held back by one cycle", synchronizer_holds);
+    if (order_exercised < 12)
+      fail("bench: too few pings read OBSTACLE_ALARM clear before their last alarm");
+  endtask
+
+  // Each reset alone across the alarm handshake: an alarm can be lost, never created or reported twice
+  task automatic alarm_fabric_reset_sweep(int steps, real step_ns);
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 45);
+    for (int beam = 6; beam < Beams; beam += 10)
+      near_range[beam] = 22;
+    generate_returns(64);
+    sink_budget = 0;
+    send_ping(64);
+    for (int step = 0; step < steps; step++) begin
+      logic [31:0] value;
+      bit with_event;
+      bit reported;
+
+      with_event = step % 6 != 5;
+      run_to_next_alarm();
+      if (records_pending == 0) begin
+        fail("bench: too few alarming records for the hresetn sweep");
+        break;
+      end
+      check_alarm_status(1'b0, "the records before the step's alarm");
+      irq_seen = 1'b0;
+      if (with_event)
+        accept_records(1);
+      else
+        @(negedge clk);
+      #(period_ns / 2.0 + 0.303 + step * step_ns);
+      reported = irq_seen || irq === 1'b1;
+      assert_fabric_reset();
+      #100.0;
+      void'(bus_post(1'b1, AddressIrqEnable, 32'h1F));
+      release_fabric_reset();
+      irq_enable_mirror = 5'h1F;
+      repeat (12) @(negedge hclk);
+      bus_read(AddressIrqStatus, value);
+      if (value & ~32'(ObstacleAlarm))
+        fail($sformatf("IRQ_STATUS %08h after hresetn, only OBSTACLE_ALARM may be set", value));
+      if (!with_event && value != 0)
+        fail("hresetn alone set OBSTACLE_ALARM");
+      if (reported && value[4])
+        fail($sformatf("alarm reported again after hresetn %0.1f ns after its record", 0.303 + step * step_ns));
+      if (value != 0)
+        bus_write(AddressIrqStatus, value);
+      check_alarm_status(1'b0, "an alarm cleared after hresetn");
+
+      // The next alarm, from a handshake back at idle and the core's own setting
+      run_to_next_alarm();
+      accept_records(1);
+      check_alarm_status(1'b1, "the first alarm after hresetn");
+    end
+
+    // An alarm whose request is already up in the first cycle after the release is taken without a status bit
+    for (int step = 0; step < 4; step++) begin
+      real asserted_ns;
+
+      run_to_next_alarm();
+      check_alarm_status(1'b0, "the records before the alarm inside hresetn");
+      @(negedge hclk);
+      assert_fabric_reset();
+      asserted_ns = $realtime;
+      #(3.1 + 7.3 * step);
+      accept_records(1);
+      #(asserted_ns + 100.0 - $realtime);
+      void'(bus_post(1'b1, AddressIrqEnable, 32'h1F));
+      release_fabric_reset();
+      irq_enable_mirror = 5'h1F;
+      check_alarm_status(1'b0, $sformatf("an alarm accepted %0.1f ns into hresetn", 3.1 + 7.3 * step));
+      run_to_next_alarm();
+      accept_records(1);
+      check_alarm_status(1'b1, "the first alarm after hresetn");
+    end
+    sink_budget = -1;
+    finish_vote();
+    expect_events(0);
+  endtask
+
+  task automatic alarm_core_reset_sweep(register_set_t set, bit both, int steps, real step_ns);
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 45);
+    near_range[2] = 22;
+    for (int step = 0; step < steps; step++) begin
+      logic [31:0] value;
+      bit with_event;
+      bit reported;
+
+      with_event = step % 6 != 5;
+      apply(set, 1'b0);
+      settle();
+      generate_returns(64);
+      sink_budget = 0;
+      send_ping(64);
+      run_to_next_alarm();
+      check_alarm_status(1'b0, "the records before the step's alarm");
+      irq_seen = 1'b0;
+      if (with_event)
+        accept_records(1);
+      else
+        @(negedge clk);
+      #(period_ns / 2.0 + 0.303 + step * step_ns);
+      reported = irq_seen || irq === 1'b1;
+      rst_n = 1'b0;
+      if (both)
+        assert_fabric_reset();
+      #100.0;
+      if (both) begin
+        void'(bus_post(1'b1, AddressIrqEnable, 32'h1F));
+        hreset_release_request = 1'b1;
+      end
+      rst_n = 1'b1;
+      if (both) begin
+        while (hresetn !== 1'b1) @(bus_step);
+        irq_enable_mirror = 5'h1F;
+      end
+      sink_budget = -1;
+      repeat (12) @(negedge hclk);
+      bus_read(AddressIrqStatus, value);
+      if (value & ~32'(ObstacleAlarm))
+        fail($sformatf("IRQ_STATUS %08h after rst_n, only OBSTACLE_ALARM may be set", value));
+      if (!with_event && value != 0)
+        fail("rst_n alone set OBSTACLE_ALARM");
+      if (both && value != 0)
+        fail($sformatf("OBSTACLE_ALARM set after both resets %0.1f ns after its record", 0.303 + step * step_ns));
+      if (!both && reported && !value[4])
+        fail("rst_n cleared a reported OBSTACLE_ALARM");
+      if (value != 0)
+        bus_write(AddressIrqStatus, value);
+      check_alarm_status(1'b0, "an alarm cleared after rst_n");
+      forget_events();
+    end
+  endtask
+
+  task automatic run_alarm_resets();
+    register_set_t set;
+
+    reset_both(100.0);
+    set_irq_enable(5'h1F);
+    set = alarm_set(64, 0, 10, 0, 30, 7);
+    apply(set, 1'b0);
+    settle();
+
+    alarm_fabric_reset_sweep(40, 7.3);
+    alarm_core_reset_sweep(set, 1'b0, 32, 6.1);
+    alarm_core_reset_sweep(set, 1'b1, 8, 23.0);
+
+    // rst_n returns the core's R to 0 until the next APPLY, and hresetn leaves it
+    apply(set, 1'b0);
+    settle();
+    core_reset(100.0);
+    repeat (4) @(negedge clk);
+    clear_returns();
+    set_region(far_range, 0, 31, 0, 31, 45);
+    set_region(near_range, 10, 12, 10, 12, 22);
+    generate_returns(256);
+    stepped_ping(256, 0);
+    if (records_alarming(set) != 9)
+      fail($sformatf("bench: %0d records of the ping after rst_n would alarm under the applied setting, 9 expected",
+                     records_alarming(set)));
+    apply(set, 1'b0);
+    settle();
+    @(negedge hclk);
+    assert_fabric_reset();
+    #100.0;
+    release_fabric_reset();
+    set_irq_enable(5'h1F);
+    check_register(AddressAlarm, AlarmReset, "ALARM after hresetn");
+    generate_returns(64);
+    stepped_ping(64, 0);
+    if (ping_alarm_records != 9)
+      fail($sformatf("bench: %0d records alarm after APPLY and hresetn, 9 expected", ping_alarm_records));
+  endtask
+
   // Watchdogs
   initial begin : watchdog
     int last;
@@ -2020,16 +2837,19 @@
     repeat (3) @(posedge clk);
 
     case (test)
-      "workload": run_workload();
-      "stalls":   run_stalls();
-      "settings": run_settings();
-      "framing":  run_framing();
-      "lengths":  run_lengths();
-      "edges":    run_edges();
-      "seabed":   run_seabed();
-      "resets":   run_resets();
-      "capture":  run_capture();
-      default:    fail($sformatf("unknown test %s", test));
+      "workload":     run_workload();
+      "stalls":       run_stalls();
+      "settings":     run_settings();
+      "framing":      run_framing();
+      "lengths":      run_lengths();
+      "edges":        run_edges();
+      "seabed":       run_seabed();
+      "resets":       run_resets();
+      "capture":      run_capture();
+      "alarm":        run_alarm();
+      "alarm_order":  run_alarm_order();
+      "alarm_resets": run_alarm_resets();
+      default:        fail($sformatf("unknown test %s", test));
     endcase
 
     repeat (10) @(negedge hclk);
--- /dev/null
+++ b/tb/synchronizer_jitter.sv
@@ -0,0 +1,63 @@
+// Extra synchronizer cycles at random on the event channels, for the alarm_order run in the simulator
+module synchronizer_jitter;
+
+  // A real synchronizer can resolve one cycle late, which zero-delay simulation never shows. On each
+  // channel, a change of either synchronizer's output is held back by one cycle at random. The hold is
+  // released at the falling edge, so the next rising edge sees the new value whatever the event order.
+  bit          active = 1'b0;
+  logic [63:0] state = 64'hD1B5_4A32_D192_ED03;
+
+  initial begin
+    string test;
+    int seed;
+
+    if ($value$plusargs("test=%s", test))
+      active = test == "alarm_order";
+    if ($value$plusargs("seed=%d", seed))
+      state = state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
+  end
+
+  function automatic bit coin();
+    state = state ^ (state << 13);
+    state = state ^ (state >> 7);
+    state = state ^ (state << 17);
+    return state[40];
+  endfunction
+
+  for (genvar i = 0; i < 3; i++) begin : g_event
+
+    // Request into hclk
+    always @(posedge bottom_tracker_tb.hclk) begin
+      if (active && bottom_tracker_tb.dut.u_events.g_event[i].u_request_sync.stage1
+                    !== bottom_tracker_tb.dut.u_events.g_event[i].u_request_sync.q && coin()) begin
+        if (bottom_tracker_tb.dut.u_events.g_event[i].u_request_sync.q)
+          force bottom_tracker_tb.dut.u_events.g_event[i].u_request_sync.q = 1'b1;
+        else
+          force bottom_tracker_tb.dut.u_events.g_event[i].u_request_sync.q = 1'b0;
+        bottom_tracker_tb.synchronizer_holds++;
+        @(negedge bottom_tracker_tb.hclk);
+        @(negedge bottom_tracker_tb.hclk);
+        release bottom_tracker_tb.dut.u_events.g_event[i].u_request_sync.q;
+      end
+    end
+
+    // Acknowledge into clk
+    always @(posedge bottom_tracker_tb.clk) begin
+      if (active && bottom_tracker_tb.dut.u_events.g_event[i].u_acknowledge_sync.stage1
+                    !== bottom_tracker_tb.dut.u_events.g_event[i].u_acknowledge_sync.q && coin()) begin
+        if (bottom_tracker_tb.dut.u_events.g_event[i].u_acknowledge_sync.q)
+          force bottom_tracker_tb.dut.u_events.g_event[i].u_acknowledge_sync.q = 1'b1;
+        else
+          force bottom_tracker_tb.dut.u_events.g_event[i].u_acknowledge_sync.q = 1'b0;
+        bottom_tracker_tb.synchronizer_holds++;
+        @(negedge bottom_tracker_tb.clk);
+        @(negedge bottom_tracker_tb.clk);
+        release bottom_tracker_tb.dut.u_events.g_event[i].u_acknowledge_sync.q;
+      end
+    end
+
+  end
+
+endmodule
+
+bind bottom_tracker_tb synchronizer_jitter u_synchronizer_jitter ();
