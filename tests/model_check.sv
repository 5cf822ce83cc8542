// Directed self-check of the reference model against hand-worked values

module model_check;

  import tracker_model::*;

  typedef logic [15:0] sample_array_t [];

  int passed = 0;
  int failed = 0;

  task automatic check(string name, logic [127:0] got, logic [127:0] expected);
    if (got === expected) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endtask

  task automatic check_value(string name, int unsigned got, int unsigned expected);
    check(name, 128'(got), 128'(expected));
  endtask

  // Register reset values
  function automatic model_settings_t reset_settings();
    model_settings_t cfg;

    cfg.beam_length = 256;
    cfg.factor = 'h30;
    cfg.hysteresis = 16;
    cfg.tol_base = 4;
    cfg.tol_slope = 8;
    cfg.vote_min = 3;
    cfg.gate = 64;
    cfg.gain_shift = 2;
    cfg.rise = 32;
    cfg.decay = 16;
    return cfg;
  endfunction

  // A beam of 100s with a few samples set
  function automatic sample_array_t beam_of(int n, int positions [$], int values [$]);
    sample_array_t samples;

    samples = new[n];
    foreach (samples[r])
      samples[r] = 16'd100;
    foreach (positions[i])
      samples[positions[i]] = 16'(values[i]);
    return samples;
  endfunction

  // A list word with amplitude 0x80 for every entry
  function automatic logic [127:0] list_of(int ranges [$], bit first_return);
    logic [127:0] word;

    word = '0;
    foreach (ranges[i]) begin
      word[21 * i +: 12] = 12'(ranges[i]);
      word[21 * i + 12 +: 8] = 8'h80;
      word[21 * i + 20] = 1'b1;
    end
    word[126] = first_return;
    return word;
  endfunction

  function automatic int beam_at(int e, int a);
    return 32 * e + a;
  endfunction

  // Peaks spaced 19 apart, so that no peak lies in another's window
  int spaced_ranges [$] = '{20, 39, 58, 77, 96, 115, 134, 153, 172, 191, 210, 229};
  int spaced_values [$] = '{400, 304, 1000, 310, 2048, 512, 320, 310, 600, 700, 1000, 400};

  initial begin
    tracker_ref #(6) model;
    tracker_ref #(3) model3;
    model_settings_t cfg;
    sample_array_t samples;

    model = new();
    model3 = new();

    // Log amplitude
    check_value("log 0", 32'(log_amplitude(16'd0)), 'h00);
    check_value("log 1", 32'(log_amplitude(16'd1)), 'h00);
    check_value("log 3", 32'(log_amplitude(16'd3)), 'h18);
    check_value("log 15", 32'(log_amplitude(16'd15)), 'h3E);
    check_value("log 16", 32'(log_amplitude(16'd16)), 'h40);
    check_value("log 500", 32'(log_amplitude(16'd500)), 'h8F);
    check_value("log 1000", 32'(log_amplitude(16'd1000)), 'h9F);
    check_value("log 65535", 32'(log_amplitude(16'd65535)), 'hFF);

    // One clear peak
    cfg = reset_settings();
    cfg.beam_length = 64;
    check("one peak", model.detect_beam(cfg, beam_of(64, '{30}, '{1000})),
          128'h4000000000000000000000000019f01e);

    // Larger sample later in the run, then an equal one
    check("equal maxima", model.detect_beam(cfg, beam_of(64, '{30, 31, 32}, '{900, 1000, 1000})),
          128'h4000000000000000000000000019f01f);

    // 290 + 16 is not below 300, so the run stays open
    samples = beam_of(64, '{30, 31, 32}, '{500, 290, 1000});
    check("hysteresis holds run", model.detect_beam(cfg, samples),
          128'h4000000000000000000000000019f020);
    cfg.hysteresis = 0;
    check("no hysteresis splits run", model.detect_beam(cfg, samples),
          128'h40000000000000000000033e0418f01e);
    cfg.hysteresis = 16;

    // Peak at the first tested cell
    check("peak at r = 18", model.detect_beam(cfg, beam_of(64, '{18}, '{1000})),
          128'h4000000000000000000000000019f012);

    // Run open at the last tested cell, large untested samples at 2 and 46
    check("run open at N-19", model.detect_beam(cfg, beam_of(64, '{2, 44, 45, 46}, '{60000, 800, 1000, 60000})),
          128'h4000000000000000000000000019f02d);

    // Greater window decides, with its far cell loaded
    cfg.beam_length = 96;
    check("lag window greater", model.detect_beam(cfg, beam_of(96, '{12, 30, 60}, '{700, 400, 1000})),
          128'h4000000000000000000000000019f03c);
    cfg.beam_length = 64;
    check("lead window greater", model.detect_beam(cfg, beam_of(64, '{20, 40, 58}, '{1000, 400, 700})),
          128'h4000000000000000000000000019f014);

    // More than K peaks
    cfg.beam_length = 160;
    check("K=6 tie removal", model.detect_beam(cfg, beam_of(160, spaced_ranges, spaced_values)),
          128'h70810d90073d803067c0eb0604f89014);
    cfg.beam_length = 256;
    check("K=6 entry 0 removed", model.detect_beam(cfg, beam_of(256, spaced_ranges, spaced_values)),
          128'h33e1a5950bfc90566401cf600c19f03a);
    cfg.beam_length = 96;
    check("K=3 equal to weakest dropped", model3.detect_beam(cfg, beam_of(96, spaced_ranges, spaced_values)),
          128'h400000000000000067c0eb0604f89014);
    cfg.beam_length = 256;
    check("K=3 list", model3.detect_beam(cfg, beam_of(256, spaced_ranges, spaced_values)),
          128'h000000000000000067c34b600c19f03a);

    // Tolerance bounds
    cfg = reset_settings();
    cfg.tol_base = 0;
    cfg.tol_slope = 255;
    model.lists[beam_at(10, 10)] = list_of('{100}, 0);
    model.lists[beam_at(9, 9)] = list_of('{0, 1, 199, 200}, 0);
    model.lists[beam_at(10, 11)] = list_of('{150}, 0);
    check_value("tolerance 99 at range 100", model.match_count(cfg, beam_at(10, 10), 0), 3);

    cfg.tol_base = 255;
    model.lists[beam_at(20, 20)] = list_of('{10, 4095}, 0);
    model.lists[beam_at(19, 19)] = list_of('{0, 274, 275}, 0);
    model.lists[beam_at(21, 21)] = list_of('{0, 2000, 4095}, 0);
    check_value("low bound clamped at 0", model.match_count(cfg, beam_at(20, 20), 0), 3);
    check_value("high bound clamped at 8191", model.match_count(cfg, beam_at(20, 20), 1), 6);

    // Edges and corners, one peak at 1000 in every beam
    model = new();
    cfg = reset_settings();
    cfg.vote_min = 4;
    foreach (model.lists[beam])
      model.lists[beam] = list_of('{1000}, 1);
    check_value("corner 0,0", model.match_count(cfg, beam_at(0, 0), 0), 3);
    check_value("corner 0,31", model.match_count(cfg, beam_at(0, 31), 0), 3);
    check_value("corner 31,0", model.match_count(cfg, beam_at(31, 0), 0), 3);
    check_value("corner 31,31", model.match_count(cfg, beam_at(31, 31), 0), 3);
    check_value("edge 0,5", model.match_count(cfg, beam_at(0, 5), 0), 5);
    check_value("edge 1,0 no wrap", model.match_count(cfg, beam_at(1, 0), 0), 5);
    check_value("edge 1,31 no wrap", model.match_count(cfg, beam_at(1, 31), 0), 5);
    check_value("edge 31,8", model.match_count(cfg, beam_at(31, 8), 0), 5);
    check_value("interior 10,10", model.match_count(cfg, beam_at(10, 10), 0), 8);

    model.vote(cfg);
    check("record corner", model.records[0], 128'h100000000000000000000000000013e8);
    check("record edge, open gate", model.records[32], 128'h108080fa0000000000000000000043e8);
    check("record last beam", model.records[1023], 128'h1ffc00000000000000000000000013e8);
    model.vote(cfg);
    check("record edge, second ping", model.records[32], 128'h108100fa0000000000000000000043e8);

    // Obstacle without bottom
    model = new();
    cfg = reset_settings();
    cfg.tol_base = 2;
    cfg.tol_slope = 0;
    cfg.vote_min = 1;
    cfg.gate = 10;
    model.lists[beam_at(10, 10)] = list_of('{80, 150, 250}, 1);
    model.lists[beam_at(10, 11)] = list_of('{80, 250}, 0);
    model.estimate[beam_at(10, 10)] = 200 << 4;
    model.confidence[beam_at(10, 10)] = 20;
    model.vote(cfg);
    check("obstacle, no bottom", model.records[beam_at(10, 10)], 128'h15281032000000000000083e884b3050);

    // Gate edges and rounding of the update
    model = new();
    cfg.tol_base = 0;
    cfg.rise = 250;
    model.lists[beam_at(10, 10)] = list_of('{100, 189, 190, 210, 211}, 0);
    model.lists[beam_at(11, 10)] = list_of('{100, 189, 190, 210, 211}, 0);
    model.estimate[beam_at(10, 10)] = 16'd3215;
    model.confidence[beam_at(10, 10)] = 20;
    model.lists[beam_at(20, 10)] = list_of('{100, 189, 190, 210, 211}, 0);
    model.lists[beam_at(21, 10)] = list_of('{100, 189, 190, 210, 211}, 0);
    model.estimate[beam_at(20, 10)] = 16'd3215;
    model.confidence[beam_at(20, 10)] = 0;
    model.lists[beam_at(5, 20)] = list_of('{205}, 0);
    model.lists[beam_at(5, 21)] = list_of('{205}, 0);
    model.estimate[beam_at(5, 20)] = 16'd3200;
    model.confidence[beam_at(5, 20)] = 20;
    model.vote(cfg);
    check("gate edges, rounded down", model.records[beam_at(10, 10)], 128'h052bfc318c00020d341a502f985eb064);
    check("open gate at confidence 0", model.records[beam_at(20, 10)], 128'h0a2be8190000020d341a482f905ec064);
    check("positive difference", model.records[beam_at(5, 20)], 128'h02d3fc325000000000000000000040cd);

    // Bottom at the far gate edge, confidence clamped at 255
    model = new();
    cfg.rise = 32;
    model.lists[beam_at(25, 3)] = list_of('{210, 211}, 0);
    model.lists[beam_at(26, 4)] = list_of('{210, 211}, 0);
    model.estimate[beam_at(25, 3)] = 16'd3200;
    model.confidence[beam_at(25, 3)] = 224;
    model.vote(cfg);
    check("bottom at m + G", model.records[beam_at(25, 3)], 128'h0c8ffc32a0000000000000001069c0d2);

    // Invalid entries carry a range here, which must neither count nor show
    model = new();
    model.lists[beam_at(2, 2)] = list_of('{50}, 0) | (128'd77 << 21);
    model.lists[beam_at(2, 3)] = 128'd50 << 21;
    model.vote(cfg);
    check("invalid entries ignored", model.records[beam_at(2, 2)], 128'h01080000000000000000000000001032);

    // -16 >>> 7 is -1
    model = new();
    cfg.gain_shift = 7;
    cfg.rise = 32;
    model.lists[beam_at(5, 5)] = list_of('{199}, 0);
    model.lists[beam_at(5, 6)] = list_of('{199}, 0);
    model.estimate[beam_at(5, 5)] = 16'd3200;
    model.confidence[beam_at(5, 5)] = 20;
    model.vote(cfg);
    check("k=7 rounded down", model.records[beam_at(5, 5)], 128'h0294d031fc00000000000000000040c7);

    // Decay to 0 and reacquisition
    model = new();
    cfg = reset_settings();
    cfg.tol_base = 2;
    cfg.tol_slope = 0;
    cfg.vote_min = 1;
    cfg.gate = 10;
    model.lists[beam_at(15, 15)] = list_of('{80}, 0);
    model.lists[beam_at(15, 16)] = list_of('{80}, 0);
    model.estimate[beam_at(15, 15)] = 200 << 4;
    model.confidence[beam_at(15, 15)] = 20;
    model.vote(cfg);
    check("decay ping 1", model.records[beam_at(15, 15)], 128'h07bc1032000000000000000000003050);
    model.vote(cfg);
    check("decay ping 2", model.records[beam_at(15, 15)], 128'h07bc0032000000000000000000003050);
    model.vote(cfg);
    check("reacquired ping 3", model.records[beam_at(15, 15)], 128'h07bc8014000000000000000000004050);
    model.vote(cfg);
    check("tracked ping 4", model.records[beam_at(15, 15)], 128'h07bd0014000000000000000000004050);

    // Vote with K = 3
    cfg = reset_settings();
    cfg.tol_base = 0;
    cfg.tol_slope = 0;
    cfg.vote_min = 1;
    model3.lists[beam_at(10, 10)] = 128'h000000000000000067c34b600c19f03a;
    model3.lists[beam_at(10, 11)] = 128'h000000000000000067c34b600c19f03a;
    model3.vote(cfg);
    check("K=3 record", model3.records[beam_at(10, 10)], 128'h0528800e80000000000008349030403a);

    // Four-state cleanliness
    foreach (model.records[beam])
      if ($isunknown(model.records[beam]) || $isunknown(model.estimate[beam]) || $isunknown(model.confidence[beam]))
        check($sformatf("known state of beam %0d", beam), 'x, '0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("model check failed");
    $finish;
  end

endmodule
