diff --git a/tb/bottom_tracker_tb.sv b/tb/bottom_tracker_tb.sv
index 295208f..b241d47 100644
--- a/tb/bottom_tracker_tb.sv
+++ b/tb/bottom_tracker_tb.sv
@@ -149,8 +149,9 @@ module bottom_tracker_tb;
     text = "";
     for (int i = 0; i < 6; i++)
       text = {text, $sformatf("%0d@%0d ", record[15 * i + 12 +: 3], record[15 * i +: 12])};
-    return {text, $sformatf("est %0d.%0d conf %0d beam %0d first %0b",
-                            record[105:94], record[93:90], record[113:106], record[123:114], record[124])};
+    return {text, $sformatf("est %0d.%0d conf %0d beam %0d first %0b ping number %0d",
+                            record[105:94], record[93:90], record[113:106], record[123:114], record[124],
+                            record[127:125])};
   endfunction
 
   // Settings
@@ -454,6 +455,9 @@ module bottom_tracker_tb;
   int  full_lists = 0;
   int  first_cleared = 0;
 
+  // Number carried by the first record of each ping
+  logic [2:0] ping_numbers [$];
+
   // Scenario checks
   localparam int ScenarioNone = 0;
   localparam int ScenarioCleared = 1;
@@ -661,6 +665,9 @@ module bottom_tracker_tb;
     if (rec_tlast !== (record_index == Beams - 1))
       fail($sformatf("rec_tlast is %b on record %0d", rec_tlast, record_index));
     check_scenario(record_index, rec_tdata);
+    model.record_accepted(rec_tlast);
+    if (record_index == 0)
+      ping_numbers.push_back(rec_tdata[127:125]);
 
     for (int i = 0; i < 6; i++)
       class_count[rec_tdata[15 * i + 12 +: 3] > 3'd4 ? 0 : rec_tdata[15 * i + 12 +: 3]]++;
@@ -688,6 +695,7 @@ module bottom_tracker_tb;
 
   function automatic void core_reset_effects();
     model.clear_seabed();
+    model.reset_ping_number();
     expected_records.delete();
     expected_alarms.delete();
     records_pending = 0;
@@ -2789,6 +2797,329 @@ module bottom_tracker_tb;
       fail($sformatf("bench: %0d records alarm after APPLY and hresetn, 9 expected", ping_alarm_records));
   endtask
 
+  // Ping number
+
+  task automatic check_ping_numbers(int expected [$], string what);
+    string seen;
+    string wanted;
+    bit differs;
+
+    seen = "";
+    wanted = "";
+    differs = ping_numbers.size() != expected.size();
+    foreach (ping_numbers[i])
+      seen = {seen, $sformatf(" %0d", ping_numbers[i])};
+    foreach (expected[i]) begin
+      wanted = {wanted, $sformatf(" %0d", expected[i])};
+      if (i < ping_numbers.size() && ping_numbers[i] !== 3'(expected[i]))
+        differs = 1'b1;
+    end
+    if (differs)
+      fail($sformatf("%s: pings numbered%s, expected%s", what, seen, wanted));
+    ping_numbers.delete();
+  endtask
+
+  // Both resets, then a set of N = 64 for the run's pings
+  task automatic start_number_run();
+    reset_both(100.0);
+    set_irq_enable(4'hF);
+    apply(random_set(64), 1'b0);
+    settle();
+    ping_numbers.delete();
+  endtask
+
+  // The core's settings return to their reset values with rst_n
+  task automatic settings_after_core_reset();
+    repeat (4) @(negedge clk);
+    forget_events();
+    apply(random_set(64), 1'b0);
+    settle();
+  endtask
+
+  task automatic hold_last_record();
+    sink_budget = 0;
+    accept_records(Beams - 1 - record_index);
+    @(stream_step);
+    while (rec_tvalid !== 1'b1) @(stream_step);
+    if (rec_tlast !== 1'b1)
+      fail("bench: the record held at the port is not the last");
+  endtask
+
+  task automatic run_ping_wrap();
+    start_number_run();
+    source_gap = 10;
+    sink_ready_percent = 80;
+
+    // Each ping presses from the vote of the one before
+    for (int ping = 0; ping < 10; ping++) begin
+      generate_ping(standard_scene(64));
+      post_segment(128 * 64, 128 * 64 - 1, 64);
+      wait_source();
+    end
+    finish_vote();
+    expect_events(0);
+    check_ping_numbers('{0, 1, 2, 3, 4, 5, 6, 7, 0, 1}, "ten pings after both resets");
+
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    check_ping_numbers('{2}, "the eleventh ping");
+  endtask
+
+  task automatic run_ping_stall();
+    start_number_run();
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+
+    // Last record held with the next ping waiting at the input
+    generate_ping(standard_scene(64));
+    sink_budget = 0;
+    send_ping(64);
+    hold_last_record();
+    generate_ping(standard_scene(64));
+    post_segment(128 * 64, 128 * 64 - 1, 64);
+    repeat (500) @(negedge clk);
+    if (rec_tdata[127:125] !== 3'd1)
+      fail($sformatf("last record held with ping number %0d, 1 expected", rec_tdata[127:125]));
+    sink_budget = -1;
+    wait_source();
+    finish_vote();
+    expect_events(0);
+
+    // Short stalls on the last record
+    for (int stall = 1; stall <= 3; stall++) begin
+      generate_ping(standard_scene(64));
+      sink_budget = 0;
+      send_ping(64);
+      hold_last_record();
+      repeat (stall) @(negedge clk);
+      sink_budget = -1;
+      finish_vote();
+    end
+
+    // Random stalls throughout
+    sink_ready_percent = 40;
+    run_scene_ping(standard_scene(64));
+    sink_ready_percent = 100;
+    expect_events(0);
+    check_ping_numbers('{0, 1, 2, 3, 4, 5, 6}, "pings with stalls on the last record");
+  endtask
+
+  task automatic run_ping_core_reset();
+    start_number_run();
+    run_scene_ping(standard_scene(64));
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+
+    // rst_n in mid-detection
+    generate_ping(standard_scene(64));
+    post_segment(128 * 64, 128 * 64 - 1, 64);
+    while (segment_sent < 3000) @(stream_step);
+    #(period_ns * 0.37);
+    core_reset(100.0);
+    settings_after_core_reset();
+    run_scene_ping(standard_scene(64));
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    check_ping_numbers('{0, 1, 0, 1}, "pings around rst_n in mid-detection");
+
+    // rst_n in the record stream, with a record waiting
+    sink_ready_percent = 30;
+    generate_ping(standard_scene(64));
+    send_ping(64);
+    while (record_index < 300 || !record_waiting) @(stream_step);
+    #(period_ns * 0.2);
+    core_reset(100.0);
+    sink_ready_percent = 100;
+    settings_after_core_reset();
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    check_ping_numbers('{2, 0}, "pings around rst_n in the record stream");
+
+    // rst_n with the last record waiting
+    generate_ping(standard_scene(64));
+    sink_budget = 0;
+    send_ping(64);
+    hold_last_record();
+    repeat (20) @(negedge clk);
+    #(period_ns * 0.2);
+    core_reset(100.0);
+    sink_budget = -1;
+    settings_after_core_reset();
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    check_ping_numbers('{1, 0}, "pings around rst_n with the last record waiting");
+
+    // rst_n after the last record, then a ping at the reset settings that presses from the release
+    run_scene_ping(standard_scene(64));
+    repeat (2) @(negedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    generate_ping(standard_scene(256));
+    post_segment(128 * 256, 128 * 256 - 1, 256);
+    #100.0;
+    rst_n = 1'b1;
+    wait_source();
+    finish_vote();
+    settings_after_core_reset();
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    check_ping_numbers('{1, 0, 1}, "pings around rst_n after the last record");
+  endtask
+
+  task automatic run_ping_fabric_reset();
+    start_number_run();
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+
+    // hresetn in mid-detection, in the record stream and with the last record waiting
+    generate_ping(standard_scene(64));
+    post_segment(128 * 64, 128 * 64 - 1, 64);
+    while (segment_sent < 3000) @(stream_step);
+    assert_fabric_reset();
+    #100.0;
+    release_fabric_reset();
+    set_irq_enable(4'hF);
+    wait_source();
+    finish_vote();
+    expect_events(0);
+
+    generate_ping(standard_scene(64));
+    send_ping(64);
+    while (record_index < 500) @(stream_step);
+    assert_fabric_reset();
+    #100.0;
+    release_fabric_reset();
+    set_irq_enable(4'hF);
+    finish_vote();
+    expect_events(0);
+
+    generate_ping(standard_scene(64));
+    sink_budget = 0;
+    send_ping(64);
+    hold_last_record();
+    assert_fabric_reset();
+    #100.0;
+    release_fabric_reset();
+    set_irq_enable(4'hF);
+    sink_budget = -1;
+    finish_vote();
+    expect_events(0);
+    check_ping_numbers('{0, 1, 2, 3}, "pings around hresetn");
+
+    // hresetn across the PING_DONE handshake, which it can lose
+    for (int step = 0; step < 9; step++)
+      ping_done_reset(1'b1, 12.5 * step);
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    check_ping_numbers('{4, 5, 6, 7, 0, 1, 2, 3, 4, 5}, "pings with hresetn across PING_DONE");
+  endtask
+
+  task automatic run_ping_clear();
+    register_set_t set;
+    register_set_t other;
+
+    start_number_run();
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+
+    // CLEAR between pings, in mid-vote and without APPLY
+    apply(random_set(64), 1'b1);
+    settle();
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    generate_ping(standard_scene(64));
+    send_ping(64);
+    while (record_index < 500) @(stream_step);
+    apply(random_set(64), 1'b1);
+    settle();
+    finish_vote();
+    expect_events(0);
+    bus_write(AddressControl, Clear);
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+
+    // APPLY in mid-detection, and an APPLY ignored in mid-vote
+    set = random_set(64);
+    generate_ping(standard_scene(64));
+    post_segment(128 * 64, 128 * 64 - 1, 64);
+    while (segment_sent < 3000) @(stream_step);
+    apply(set, 1'b0);
+    settle();
+    wait_source();
+    finish_vote();
+    expect_events(0);
+    other = random_set(64);
+    generate_ping(standard_scene(64));
+    send_ping(64);
+    while (record_index < 400) @(stream_step);
+    apply_twice(set, other.detection);
+    settle();
+    finish_vote();
+    expect_events(ApplyIgnored);
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    check_ping_numbers('{0, 1, 2, 3, 4, 5, 6}, "pings around CLEAR and APPLY");
+  endtask
+
+  task automatic run_ping_early_tlast();
+    int framing_before;
+
+    start_number_run();
+    framing_before = framing_events;
+    source_gap = 10;
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+
+    // Pings ended by bf_tlast in mid-detection, at the first beat and one beat short
+    generate_ping(standard_scene(64));
+    post_segment(5001, 5000, 64);
+    wait_source();
+    expect_events(0);
+    post_segment(1, 0, 64);
+    wait_source();
+    expect_events(0);
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    post_segment(128 * 64 - 1, 128 * 64 - 2, 64);
+    wait_source();
+    expect_events(0);
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    if (framing_events - framing_before != 3)
+      fail($sformatf("bench: %0d framing errors, 3 expected", framing_events - framing_before));
+    check_ping_numbers('{0, 1, 2}, "pings around early bf_tlast");
+  endtask
+
+  task automatic run_ping_no_tlast();
+    start_number_run();
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+
+    // A ping without bf_tlast is voted, and the next one is dropped up to its bf_tlast
+    generate_ping(standard_scene(64));
+    post_segment(128 * 64, -1, 64);
+    wait_source();
+    finish_vote();
+    generate_ping(standard_scene(64));
+    post_segment(128 * 64, 128 * 64 - 1, 64);
+    wait_source();
+    if (input_state != InputIdle || ping_done_events != ping_done_checked + 1)
+      fail("bench: the ping after a missing bf_tlast was not dropped");
+    expect_events(0);
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+
+    // A late bf_tlast is voted at the count and ends the drop
+    generate_ping(standard_scene(64));
+    post_segment(128 * 64 + 3, 128 * 64 + 2, 64);
+    wait_source();
+    finish_vote();
+    expect_events(0);
+    run_scene_ping(standard_scene(64));
+    expect_events(0);
+    check_ping_numbers('{0, 1, 2, 3, 4}, "pings around a missing and a late bf_tlast");
+  endtask
+
   // Watchdogs
   initial begin : watchdog
     int last;
@@ -2814,12 +3145,53 @@ module bottom_tracker_tb;
   end
 
   // Run selection
+  // The sign-off takes at most twelve runs, so one run can hold several tests joined by '+'
+  // (+test=edges+seabed), and ping_number stands for every test of the ping number. Each test
+  // starts from its own resets and the default stimulus.
+  task automatic run_test(string test);
+    source_gap = 0;
+    sink_ready_percent = 100;
+    sink_hold = 1'b0;
+    sink_budget = -1;
+    bus_noise_percent = 0;
+    quiet_inputs = 1'b0;
+    scan_mode = 1'b0;
+    capture_mode = 1'b0;
+    scenario = ScenarioNone;
+
+    case (test)
+      "workload":          run_workload();
+      "stalls":            run_stalls();
+      "settings":          run_settings();
+      "framing":           run_framing();
+      "lengths":           run_lengths();
+      "edges":             run_edges();
+      "seabed":            run_seabed();
+      "resets":            run_resets();
+      "capture":           run_capture();
+      "alarm":             run_alarm();
+      "alarm_order":       run_alarm_order();
+      "alarm_resets":      run_alarm_resets();
+      "ping_wrap":         run_ping_wrap();
+      "ping_stall":        run_ping_stall();
+      "ping_core_reset":   run_ping_core_reset();
+      "ping_fabric_reset": run_ping_fabric_reset();
+      "ping_clear":        run_ping_clear();
+      "ping_early_tlast":  run_ping_early_tlast();
+      "ping_no_tlast":     run_ping_no_tlast();
+      default:             fail($sformatf("unknown test %s", test));
+    endcase
+  endtask
+
   initial begin : main
+    string tests;
     string test;
     int seed;
 
-    if (!$value$plusargs("test=%s", test))
-      test = "workload";
+    if (!$value$plusargs("test=%s", tests))
+      tests = "workload";
+    if (tests == "ping_number")
+      tests = "ping_wrap+ping_stall+ping_core_reset+ping_fabric_reset+ping_clear+ping_early_tlast+ping_no_tlast";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
@@ -2836,21 +3208,16 @@ module bottom_tracker_tb;
     rst_n = 1'b1;
     repeat (3) @(posedge clk);
 
-    case (test)
-      "workload":     run_workload();
-      "stalls":       run_stalls();
-      "settings":     run_settings();
-      "framing":      run_framing();
-      "lengths":      run_lengths();
-      "edges":        run_edges();
-      "seabed":       run_seabed();
-      "resets":       run_resets();
-      "capture":      run_capture();
-      "alarm":        run_alarm();
-      "alarm_order":  run_alarm_order();
-      "alarm_resets": run_alarm_resets();
-      default:        fail($sformatf("unknown test %s", test));
-    endcase
+    test = "";
+    for (int i = 0; i < tests.len(); i++) begin
+      if (tests[i] == "+") begin
+        run_test(test);
+        test = "";
+      end
+      else
+        test = {test, string'(tests[i])};
+    end
+    run_test(test);
 
     repeat (10) @(negedge hclk);
     if (error_count == 0)
