// Top-level testbench of the tracker, checked against the reference model
module bottom_tracker_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tracker_model::*;

  // Register map
  localparam logic [7:0] AddressControl    = 8'h00;
  localparam logic [7:0] AddressStatus     = 8'h04;
  localparam logic [7:0] AddressIrqStatus  = 8'h08;
  localparam logic [7:0] AddressIrqEnable  = 8'h0C;
  localparam logic [7:0] AddressBeamLength = 8'h10;
  localparam logic [7:0] AddressDetection  = 8'h14;
  localparam logic [7:0] AddressVote       = 8'h18;
  localparam logic [7:0] AddressSeabed     = 8'h1C;

  localparam logic [31:0] Apply = 32'h1;
  localparam logic [31:0] Clear = 32'h2;

  localparam logic [3:0] PingDone      = 4'b0001;
  localparam logic [3:0] FramingError  = 4'b0010;
  localparam logic [3:0] ApplyIgnored  = 4'b0100;
  localparam logic [3:0] LengthRefused = 4'b1000;

  localparam int Beams = 1024;

  typedef struct packed {
    logic [31:0] beam_length;
    logic [31:0] detection;
    logic [31:0] vote;
    logic [31:0] seabed;
  } register_set_t;

  localparam register_set_t ResetSet = '{32'd256, 32'h0010_0030, 32'h0003_0804, 32'h1020_2040};

  // Clocks
  real  period_ns = 6.45;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk starts at 3.71 ns so that its edges never meet those of clk.
  initial begin
    #3.71;
    forever #10.0 hclk = ~hclk;
  end

  // Design under test
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [127:0] bf_tdata = '0;
  logic         bf_tvalid = 1'b0;
  logic         bf_tlast = 1'b0;
  logic         bf_tready;
  logic [127:0] rec_tdata;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic         rec_tready = 1'b0;
  logic         ahb_sel = 1'b0;
  logic [7:0]   ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bottom_tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .bf_tdata     (bf_tdata),
    .bf_tvalid    (bf_tvalid),
    .bf_tlast     (bf_tlast),
    .bf_tready    (bf_tready),
    .rec_tdata    (rec_tdata),
    .rec_tvalid   (rec_tvalid),
    .rec_tlast    (rec_tlast),
    .rec_tready   (rec_tready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Random numbers
  // A single generator for every process keeps a run repeatable for a given +seed in any simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int n);
    return int'(random_word() % n);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Misses
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    if (error_count >= 20)
      $finish;
  endfunction

  function automatic string record_text(logic [127:0] record);
    string text;

    text = "";
    for (int i = 0; i < 6; i++)
      text = {text, $sformatf("%0d@%0d ", record[15 * i + 12 +: 3], record[15 * i +: 12])};
    return {text, $sformatf("est %0d.%0d conf %0d beam %0d first %0b",
                            record[105:94], record[93:90], record[113:106], record[123:114], record[124])};
  endfunction

  // Settings
  function automatic model_settings_t model_settings(register_set_t set);
    model_settings_t settings;

    settings.beam_length = set.beam_length[12:0];
    settings.factor = set.detection[7:0];
    settings.hysteresis = set.detection[31:16];
    settings.tol_base = set.vote[7:0];
    settings.tol_slope = set.vote[15:8];
    settings.vote_min = set.vote[21:16];
    settings.gate = set.seabed[11:0];
    settings.gain_shift = set.seabed[14:12];
    settings.rise = set.seabed[23:16];
    settings.decay = set.seabed[31:24];
    return settings;
  endfunction

  function automatic register_set_t make_set(int length, int factor, int hysteresis, int base, int slope,
                                             int vote_min, int gate, int gain_shift, int rise, int decay);
    register_set_t set;

    set.beam_length = 32'(length);
    set.detection = {16'(hysteresis), 8'd0, 8'(factor)};
    set.vote = {10'd0, 6'(vote_min), 8'(slope), 8'(base)};
    set.seabed = {8'(decay), 8'(rise), 1'b0, 3'(gain_shift), 12'(gate)};
    return set;
  endfunction

  function automatic register_set_t random_set(int length);
    int hysteresis_choice [4] = '{0, 16, 120, 600};

    return make_set(length, random_between(40, 72), hysteresis_choice[random_below(4)], random_between(0, 10),
                    random_between(0, 24), random_between(1, 5), random_between(6, 80), random_below(8),
                    random_between(8, 255), random_between(0, 255));
  endfunction

  // Samples of the current ping
  typedef logic [15:0] beam_samples_t [];

  beam_samples_t samples [Beams];

  typedef struct {
    int length;
    int clutter;
    int burst_per_mille;
    int seabed_shift;
    int obstacle_patches;
    int spikes;
    int extra_returns;
    int end_returns;
    int hide_e0;
    int hide_e1;
    int hide_a0;
    int hide_a1;
    int hide_range;
    int wall_e0;
    int wall_e1;
    int wall_a0;
    int wall_a1;
    int wall_range;
  } scene_t;

  function automatic scene_t standard_scene(int length);
    scene_t scene;

    scene.length = length;
    scene.clutter = 200;
    scene.burst_per_mille = 12;
    scene.seabed_shift = 0;
    scene.obstacle_patches = 3;
    scene.spikes = 60;
    scene.extra_returns = length < 128 ? 5 : 6;
    scene.end_returns = 0;
    scene.hide_e0 = 0;
    scene.hide_e1 = -1;
    scene.hide_a0 = 0;
    scene.hide_a1 = -1;
    scene.hide_range = 0;
    scene.wall_e0 = 0;
    scene.wall_e1 = -1;
    scene.wall_a0 = 0;
    scene.wall_a1 = -1;
    scene.wall_range = 0;
    return scene;
  endfunction

  function automatic void put_sample(int beam, int range, int value);
    if (range < 0 || range >= samples[beam].size())
      return;
    if (value > 65535)
      value = 65535;
    if (value > int'(samples[beam][range]))
      samples[beam][range] = 16'(value);
  endfunction

  // Shoulders may equal the peak, which moves the peak to the nearer one, unless the range must be exact.
  function automatic void add_return(int beam, int range, int amplitude, int shoulder = 100);
    put_sample(beam, range, amplitude);
    put_sample(beam, range - 1, amplitude * random_between(30, shoulder) / 100);
    put_sample(beam, range + 1, amplitude * random_between(30, shoulder) / 100);
  endfunction

  function automatic int clamp_range(int range, int length);
    if (range < 18)
      return 18;
    if (range > length - 19)
      return length - 19;
    return range;
  endfunction

  // Seabed surface
  function automatic int seabed_range(int e, int a, int length, int shift);
    int span;

    span = length - 40;
    return clamp_range(20 + span / 4 + (span / 2) * (2 * e + a) / 93 + shift, length);
  endfunction

  function automatic void fill_clutter(int length, int level, int burst_per_mille);
    for (int beam = 0; beam < Beams; beam++) begin
      samples[beam] = new[length];
      for (int r = 0; r < length; r++) begin
        int value;

        value = level / 2 + random_below(level);
        if (random_below(1000) < burst_per_mille)
          value = value * random_between(2, 5);
        samples[beam][r] = 16'(value);
      end
    end
  endfunction

  function automatic void generate_ping(scene_t scene);
    int n;

    n = scene.length;
    fill_clutter(n, scene.clutter, scene.burst_per_mille);

    // Seabed, hidden region and wall
    for (int beam = 0; beam < Beams; beam++) begin
      int e;
      int a;
      bit hidden;
      bit wall;

      e = beam / 32;
      a = beam % 32;
      hidden = e >= scene.hide_e0 && e <= scene.hide_e1 && a >= scene.hide_a0 && a <= scene.hide_a1;
      wall = e >= scene.wall_e0 && e <= scene.wall_e1 && a >= scene.wall_a0 && a <= scene.wall_a1;
      if (!hidden && !wall)
        add_return(beam, seabed_range(e, a, n, scene.seabed_shift), random_between(3000, 14000));
      if (hidden && scene.hide_range > 0)
        add_return(beam, scene.hide_range, random_between(3000, 14000));
      if (wall)
        add_return(beam, scene.wall_range, random_between(2500, 9000));
    end

    // Weak returns
    for (int beam = 0; beam < Beams; beam++) begin
      int count;

      count = random_below(scene.extra_returns + 1);
      for (int i = 0; i < count; i++)
        add_return(beam, random_between(18, n - 19), random_between(700, 2600));
    end

    // Obstacle patches
    for (int patch = 0; patch < scene.obstacle_patches; patch++) begin
      int e0;
      int a0;

      e0 = random_between(0, 28);
      a0 = random_between(0, 27);
      for (int e = e0; e < e0 + 3; e++)
        for (int a = a0; a < a0 + 4; a++)
          add_return(32 * e + a, clamp_range(seabed_range(e, a, n, scene.seabed_shift) * 2 / 3, n),
                     random_between(1500, 8000));
    end

    // Isolated spikes
    for (int spike = 0; spike < scene.spikes; spike++)
      put_sample(random_below(Beams), random_between(18, n - 19), random_between(4000, 60000));

    // Returns at the range end
    for (int beam = 0; beam < Beams; beam++) begin
      if (random_below(100) < scene.end_returns) begin
        if (random_below(2) == 0)
          add_return(beam, n - 19 - random_below(10), random_between(3000, 20000));
        else
          for (int r = n - 21; r < n; r++)
            put_sample(beam, r, 4000 + 500 * (r - n + 21));
      end
    end
  endfunction

  // Plane and edge returns
  function automatic void generate_edges(int length, int plane_range);
    int edge_ranges [3];

    edge_ranges = '{plane_range - 20, plane_range + 20, length - 19};
    fill_clutter(length, 150, 0);
    for (int beam = 0; beam < Beams; beam++) begin
      int e;
      int a;

      e = beam / 32;
      a = beam % 32;
      add_return(beam, plane_range, random_between(3000, 8000), 90);
      if (e < 2 || e > 29 || a < 2 || a > 29) begin
        int count;

        count = random_below(3);
        for (int i = 0; i < count; i++)
          add_return(beam, edge_ranges[random_below(3)], random_between(3000, 8000), 90);
      end
    end
  endfunction

  // Model and core settings
  tracker_ref model;

  register_set_t core_pending = ResetSet;
  register_set_t active_set = ResetSet;
  register_set_t inflight_set = ResetSet;
  bit            inflight_clear = 1'b0;
  bit            clear_carried = 1'b0;
  bit            handshake_open = 1'b0;
  bit            handshake_disturbed = 1'b0;
  bit            pending_known = 1'b1;

  // Stream port state
  localparam int InputIdle = 0;
  localparam int InputDetect = 1;
  localparam int InputVote = 2;
  localparam int InputDrop = 3;

  int  tick = 0;
  int  input_state = InputIdle;
  int  beat_in_ping = 0;
  bit  drop_after_vote = 1'b0;
  bit  ready_must_be_low = 1'b0;
  bit  core_armed = 1'b0;
  bit  core_in_reset = 1'b0;
  int  edges_since_release = 0;
  int  rising_since_release = 0;
  int  core_resets = 0;
  bit  quiet_inputs = 1'b0;
  bit  capture_mode = 1'b0;
  int  progress = 0;

  // Raised after each port process, so waiting threads see its updates in the same time step
  event stream_step;
  event bus_step;

  bit  segment_active = 1'b0;
  bit  segment_aborted = 1'b0;
  int  segment_beats = 0;
  int  segment_sent = 0;
  int  segment_tlast = -1;
  int  segment_length = 64;
  int  source_gap = 0;
  bit  beat_held = 1'b0;
  logic [127:0] held_beat = '0;
  logic held_beat_last = 1'b0;

  int           sink_ready_percent = 100;
  bit           sink_hold = 1'b0;
  logic [127:0] expected_records [$];
  int           records_pending = 0;
  int           record_index = 0;
  bit           record_waiting = 1'b0;
  logic [127:0] held_data = '0;
  logic         held_last = 1'b0;

  int  ping_count = 0;
  int  first_beat_tick = 0;
  real first_beat_ns = 0.0;
  int  last_record_tick = 0;
  real last_record_ns = 0.0;
  int  ping_cycles = 0;
  int  ping_done_events = 0;
  int  framing_events = 0;

  int  class_count [5] = '{0, 0, 0, 0, 0};
  int  full_lists = 0;
  int  first_cleared = 0;

  // Scenario checks
  localparam int ScenarioNone = 0;
  localparam int ScenarioCleared = 1;
  localparam int ScenarioWall = 2;
  localparam int ScenarioReacquired = 3;
  localparam int ScenarioDecayed = 4;
  localparam int ScenarioCorners = 5;

  int scenario = ScenarioNone;
  int scenario_range = 0;
  int region_e0 = 0;
  int region_e1 = -1;
  int region_a0 = 0;
  int region_a1 = -1;
  int scenario_hits = 0;
  int scenario_misses = 0;

  function automatic void check_scenario(int beam, logic [127:0] record);
    int  e;
    int  a;
    bit  in_region;
    int  bottom;
    bit  obstacle;
    int  rise;
    int  estimate;
    int  confidence;

    e = beam / 32;
    a = beam % 32;
    in_region = e >= region_e0 && e <= region_e1 && a >= region_a0 && a <= region_a1;
    bottom = -1;
    obstacle = 1'b0;
    for (int i = 5; i >= 0; i--) begin
      if (record[15 * i + 12 +: 3] == 3'd4)
        bottom = i;
      if (record[15 * i + 12 +: 3] == 3'd3)
        obstacle = 1'b1;
    end
    rise = active_set.seabed[23:16];
    estimate = record[105:90];
    confidence = record[113:106];

    case (scenario)
      ScenarioCleared: begin
        if (bottom >= 0 && (confidence != rise || estimate != 16 * int'(record[15 * bottom +: 12])))
          fail($sformatf("beam %0d after a clear: bottom at %0d but estimate %0d, confidence %0d",
                         beam, record[15 * bottom +: 12], estimate, confidence));
        if (bottom < 0 && (confidence != 0 || estimate != 0))
          fail($sformatf("beam %0d after a clear: no bottom but estimate %0d, confidence %0d",
                         beam, estimate, confidence));
        if (obstacle)
          fail($sformatf("beam %0d after a clear: obstacle with the gate open", beam));
        if (bottom >= 0)
          scenario_hits++;
      end
      ScenarioWall:
        if (in_region)
          if (obstacle && bottom < 0)
            scenario_hits++;
          else
            scenario_misses++;
      ScenarioReacquired:
        if (in_region)
          if (bottom >= 0 && confidence == rise && estimate == 16 * int'(record[15 * bottom +: 12]))
            scenario_hits++;
          else
            scenario_misses++;
      ScenarioDecayed:
        if (in_region)
          if (confidence == 0)
            scenario_hits++;
          else
            scenario_misses++;
      ScenarioCorners: begin
        bit corner;
        bit on_edge;

        corner = (e == 0 || e == 31) && (a == 0 || a == 31);
        on_edge = !corner && (e == 0 || e == 31 || a == 0 || a == 31);
        for (int i = 0; i < 6; i++) begin
          if (record[15 * i +: 12] == 12'(scenario_range) && record[15 * i + 12 +: 3] != 3'd0) begin
            if (corner)
              if (record[15 * i + 12 +: 3] == 3'd1)
                scenario_hits++;
              else
                scenario_misses++;
            if (on_edge)
              if (record[15 * i + 12 +: 3] >= 3'd2)
                scenario_hits++;
              else
                scenario_misses++;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // Ping boundaries
  function automatic void begin_ping();
    if (handshake_open || !pending_known)
      fail("bench: a ping began while the core's pending settings were not known");
    active_set = core_pending;
    if (clear_carried) begin
      model.clear_seabed();
      clear_carried = 1'b0;
    end
    ping_count++;
    first_beat_tick = tick;
    first_beat_ns = $realtime + period_ns / 2.0;
  endfunction

  function automatic void end_detection();
    model_settings_t settings;

    settings = model_settings(active_set);
    for (int beam = 0; beam < Beams; beam++)
      model.lists[beam] = model.detect_beam(settings, samples[beam]);
    model.vote(settings);
    expected_records.delete();
    for (int beam = 0; beam < Beams; beam++)
      expected_records.push_back(model.records[beam]);
    records_pending = Beams;
    record_index = 0;
    foreach (class_count[i])
      class_count[i] = 0;
    full_lists = 0;
    first_cleared = 0;
  endfunction

  function automatic void beat_accepted(logic last);
    int length;

    progress++;
    if (input_state == InputIdle) begin
      begin_ping();
      input_state = InputDetect;
      beat_in_ping = 0;
    end

    length = active_set.beam_length[12:0];
    case (input_state)
      InputDetect:
        if (beat_in_ping == 128 * length - 1) begin
          end_detection();
          input_state = InputVote;
          drop_after_vote = !last;
          if (!last)
            framing_events++;
        end
        else if (last) begin
          framing_events++;
          input_state = InputIdle;
        end
        else
          beat_in_ping++;
      InputDrop:
        if (last)
          input_state = InputIdle;
      default:
        fail("beat accepted while the ping's vote was running");
    endcase
  endfunction

  function automatic void record_accepted();
    logic [127:0] expected;

    progress++;
    if (records_pending == 0) begin
      fail($sformatf("record accepted with no ping voted: %s", record_text(rec_tdata)));
      return;
    end
    expected = expected_records.pop_front();
    records_pending--;
    if (rec_tdata !== expected)
      fail($sformatf("ping %0d record %0d differs\n  expected %032h  %s\n  seen     %032h  %s",
                     ping_count, record_index, expected, record_text(expected), rec_tdata,
                     record_text(rec_tdata)));
    if (rec_tlast !== (record_index == Beams - 1))
      fail($sformatf("rec_tlast is %b on record %0d", rec_tlast, record_index));
    check_scenario(record_index, rec_tdata);

    for (int i = 0; i < 6; i++)
      class_count[rec_tdata[15 * i + 12 +: 3] > 3'd4 ? 0 : rec_tdata[15 * i + 12 +: 3]]++;
    if (rec_tdata[15 * 5 + 12 +: 3] != 3'd0)
      full_lists++;
    if (!rec_tdata[124] && rec_tdata[14:12] != 3'd0)
      first_cleared++;

    record_index++;
    if (record_index == Beams) begin
      ready_must_be_low = 1'b0;
      input_state = drop_after_vote ? InputDrop : InputIdle;
      ping_done_events++;
      last_record_tick = tick;
      last_record_ns = $realtime + period_ns / 2.0;
      ping_cycles = last_record_tick - first_beat_tick;
      $display("ping %0d: N %0d, %0d cycles, %0d bottoms, %0d obstacles, %0d consistent, %0d single peaks, %0d full lists, %0d first returns dropped",
               ping_count, active_set.beam_length, ping_cycles, class_count[4], class_count[3], class_count[2],
               class_count[1], full_lists, first_cleared);
    end
  endfunction

  function automatic void core_reset_effects();
    model.clear_seabed();
    expected_records.delete();
    records_pending = 0;
    record_index = 0;
    input_state = InputIdle;
    ready_must_be_low = 1'b0;
    record_waiting = 1'b0;
    core_pending = ResetSet;
    clear_carried = 1'b0;
    if (handshake_open) begin
      handshake_disturbed = 1'b1;
      pending_known = 1'b0;
    end
    if (segment_active && segment_sent > 0) begin
      segment_active = 1'b0;
      segment_aborted = 1'b1;
      beat_held = 1'b0;
    end
    core_resets++;
  endfunction

  function automatic logic [127:0] beat_word(int beat);
    logic [127:0] word;
    int group;
    int sample;

    if (beat >= 128 * segment_length)
      return {random_word(), random_word(), random_word(), random_word()};
    group = beat / segment_length;
    sample = beat % segment_length;
    for (int lane = 0; lane < 8; lane++)
      word[16 * lane +: 16] = samples[32 * (8 * (group % 4) + lane) + group / 4][sample];
    return word;
  endfunction

  // Rising clk edges since rst_n rose
  always @(posedge clk) begin
    if (!rst_n)
      rising_since_release = 0;
    else if (rising_since_release < 1000)
      rising_since_release++;
  end

  // Stream ports
  // Inputs change and outputs are read at the falling edge, so a handshake seen here completes at the next rising edge.
  always @(negedge clk) begin : stream_ports
    bit valid;

    tick++;

    // Core reset
    if (!rst_n) begin
      if (!core_in_reset)
        core_reset_effects();
      core_in_reset = 1'b1;
      edges_since_release = 0;
    end
    else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_armed = 1'b1;
      edges_since_release = 1;
    end
    else if (edges_since_release < 1000)
      edges_since_release++;

    // Output checks
    if (core_armed) begin
      if ($isunknown({bf_tready, rec_tvalid}))
        fail($sformatf("bf_tready %b, rec_tvalid %b after reset", bf_tready, rec_tvalid));
      if (rec_tvalid === 1'b1 && $isunknown({rec_tdata, rec_tlast}))
        fail("record with unknown bits");
      if (!rst_n || edges_since_release < 2 || (scan_mode === 1'b0 && rising_since_release < 3)) begin
        if (bf_tready !== 1'b0)
          fail("bf_tready high while the core is in reset");
        if (rec_tvalid !== 1'b0)
          fail("rec_tvalid high while the core is in reset");
      end
      else begin
        if (scan_mode === 1'b0 && rising_since_release == 3 && bf_tready !== 1'b1)
          fail("bf_tready did not rise at the third clk edge after rst_n rose");
        if (ready_must_be_low && bf_tready !== 1'b0)
          fail("bf_tready high before the ping's last record was accepted");
        if (input_state == InputDetect && bf_tready !== 1'b1)
          fail("bf_tready low inside a ping");
        if (record_waiting && (rec_tvalid !== 1'b1 || rec_tdata !== held_data || rec_tlast !== held_last))
          fail("record changed or withdrawn before it was accepted");
        if (rec_tvalid === 1'b1 && records_pending == 0)
          fail($sformatf("rec_tvalid high with no ping voted: %s", record_text(rec_tdata)));
      end
    end

    // Record sink
    if (!rst_n)
      rec_tready = random_word() % 2 == 1;
    else if (sink_hold)
      rec_tready = 1'b0;
    else if (quiet_inputs)
      rec_tready = 1'b1;
    else
      rec_tready = random_below(100) < sink_ready_percent;
    record_waiting = rst_n && rec_tvalid === 1'b1 && !rec_tready;
    held_data = rec_tdata;
    held_last = rec_tlast;
    if (rst_n && core_armed && rec_tvalid === 1'b1 && rec_tready)
      record_accepted();

    // Beat source
    // A beat once presented stays on the bus until it is taken.
    valid = segment_active && (beat_held || random_below(100) >= source_gap);
    bf_tvalid = valid;
    if (valid && beat_held) begin
      bf_tdata = held_beat;
      bf_tlast = held_beat_last;
    end
    else if (valid) begin
      bf_tdata = beat_word(segment_sent);
      bf_tlast = segment_sent == segment_tlast;
    end
    else if (quiet_inputs) begin
      bf_tdata = '0;
      bf_tlast = 1'b0;
    end
    else begin
      bf_tdata = {random_word(), random_word(), random_word(), random_word()};
      bf_tlast = random_word() % 2 == 1;
    end
    beat_held = valid && bf_tready !== 1'b1;
    held_beat = bf_tdata;
    held_beat_last = bf_tlast;
    if (valid && rst_n && core_armed && bf_tready === 1'b1) begin
      beat_accepted(bf_tlast);
      segment_sent++;
      if (segment_sent == segment_beats)
        segment_active = 1'b0;
      if (input_state == InputVote)
        ready_must_be_low = 1'b1;
    end

    // Capture mode
    if (capture_mode)
      scan_in = 16'(random_word());
    -> stream_step;
  end

  // Host bus
  typedef struct {
    bit          write;
    bit          other;
    logic [7:0]  address;
    logic [31:0] data;
    int          id;
  } bus_op_t;

  bus_op_t     bus_queue [$];
  int          bus_posted = 0;
  int          bus_completed = 0;
  logic [31:0] bus_result [1024];
  bit          bus_result_aborted [1024];
  int          bus_noise_percent = 0;
  bit          hreset_release_request = 1'b0;
  bit          fabric_armed = 1'b0;
  bit          irq_seen = 1'b0;
  bit          bus_wait_seen = 1'b0;

  bus_op_t     address_op;
  bus_op_t     data_op;
  bit          address_busy = 1'b0;
  bit          data_busy = 1'b0;
  int          data_waits = 0;
  int          data_waits_expected = 0;
  logic [31:0] data_read = '0;
  bit          hready_last = 1'b0;
  int          other_waits = 0;

  function automatic void bus_complete(bus_op_t op, logic [31:0] value, bit aborted);
    if (op.other)
      return;
    bus_result[op.id % 1024] = value;
    bus_result_aborted[op.id % 1024] = aborted;
    bus_completed++;
    progress++;
  endfunction

  function automatic int bus_post(bit write, logic [7:0] address, logic [31:0] data);
    bus_op_t op;

    op.write = write;
    op.other = 1'b0;
    op.address = address;
    op.data = data;
    op.id = bus_posted;
    bus_posted++;
    bus_queue.push_back(op);
    return op.id;
  endfunction

  always @(negedge hclk) begin : host_bus
    bit hready;

    if (hreset_release_request) begin
      hresetn = 1'b1;
      hreset_release_request = 1'b0;
      fabric_armed = 1'b1;
    end

    if (fabric_armed && hresetn) begin
      if ($isunknown({ahb_readyout, ahb_resp, irq}))
        fail($sformatf("ahb_readyout %b, ahb_resp %b, irq %b after reset", ahb_readyout, ahb_resp, irq));
      if (ahb_resp !== 1'b0)
        fail("ahb_resp is not OKAY");
      if (irq === 1'b1)
        irq_seen = 1'b1;
    end

    if (!hresetn) begin
      // Fabric reset
      if (data_busy)
        bus_complete(data_op, 'x, 1'b1);
      if (address_busy)
        bus_complete(address_op, 'x, 1'b1);
      data_busy = 1'b0;
      address_busy = 1'b0;
      hready_last = 1'b0;
      ahb_sel = random_word() % 2 == 1;
      ahb_trans = 2'd0;
      ahb_addr = 8'(random_word());
      ahb_write = random_word() % 2 == 1;
      ahb_wdata = random_word();
      ahb_ready = 1'b1;
    end
    else begin
      // Completed phases
      if (hready_last) begin
        bit follows_write;

        if (data_busy)
          bus_complete(data_op, data_read, 1'b0);
        follows_write = data_busy && data_op.write && !data_op.other;
        data_busy = address_busy;
        data_op = address_op;
        address_busy = 1'b0;
        data_waits = 0;
        data_waits_expected = data_busy && !data_op.other && !data_op.write && follows_write ? 1 : 0;
        other_waits = random_below(4) == 0 ? random_between(1, 3) : 0;
      end

      // Next address phase
      if (!address_busy) begin
        if (bus_noise_percent > 0 && random_below(100) < bus_noise_percent) begin
          address_op.write = random_word() % 2 == 1;
          address_op.other = 1'b1;
          address_op.address = 8'(random_word());
          address_op.data = random_word();
          address_op.id = -1;
          address_busy = 1'b1;
        end
        else if (bus_queue.size() > 0) begin
          address_op = bus_queue.pop_front();
          address_busy = 1'b1;
        end
      end
      if (address_busy) begin
        ahb_sel = !address_op.other;
        ahb_trans = random_word() % 2 == 1 ? 2'd3 : 2'd2;
        ahb_addr = {address_op.address[7:2], 2'(random_word())};
        ahb_write = address_op.write;
        ahb_size = 3'(random_word());
      end
      else if (quiet_inputs) begin
        ahb_sel = 1'b0;
        ahb_trans = 2'd0;
        ahb_addr = '0;
        ahb_write = 1'b0;
        ahb_size = 3'd2;
      end
      else begin
        ahb_sel = random_word() % 2 == 1;
        ahb_trans = 2'(random_word() % 2);
        ahb_addr = 8'(random_word());
        ahb_write = random_word() % 2 == 1;
        ahb_size = 3'(random_word());
      end
      if (data_busy && data_op.write && !data_op.other)
        ahb_wdata = data_op.data;
      else if (quiet_inputs)
        ahb_wdata = '0;
      else
        ahb_wdata = random_word();

      // HREADY for the next edge
      if (data_busy && data_op.other) begin
        hready = other_waits == 0;
        if (other_waits > 0)
          other_waits--;
      end
      else
        hready = ahb_readyout === 1'b1;

      // Wait states
      if (fabric_armed) begin
        if (data_busy && !data_op.other) begin
          if (ahb_readyout !== 1'b1) begin
            data_waits++;
            bus_wait_seen = 1'b1;
            if (data_waits > data_waits_expected)
              fail($sformatf("%0d wait states on a %s at 0x%02h", data_waits, data_op.write ? "write" : "read",
                             data_op.address));
          end
          else if (data_waits != data_waits_expected)
            fail($sformatf("%0d wait states on a read after a write, 1 expected", data_waits));
        end
        else if (ahb_readyout !== 1'b1)
          fail("ahb_readyout low with no transfer in its data phase");
      end
      if (data_busy && !data_op.other && !data_op.write && ahb_readyout === 1'b1)
        data_read = ahb_rdata;

      ahb_ready = hready;
      hready_last = hready;
    end
    -> bus_step;
  end

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    int id;

    id = bus_post(1'b1, address, data);
    while (bus_completed <= id) @(bus_step);
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
    int id;

    id = bus_post(1'b0, address, '0);
    while (bus_completed <= id) @(bus_step);
    data = bus_result[id % 1024];
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;

    bus_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // Host side
  register_set_t register_mirror = ResetSet;
  logic [3:0]    irq_enable_mirror = '0;
  int            ping_done_checked = 0;
  int            framing_checked = 0;

  task automatic set_irq_enable(logic [3:0] enable);
    bus_write(AddressIrqEnable, 32'(enable));
    irq_enable_mirror = enable;
  endtask

  task automatic write_settings(register_set_t set);
    bus_write(AddressBeamLength, set.beam_length);
    bus_write(AddressDetection, set.detection);
    bus_write(AddressVote, set.vote);
    bus_write(AddressSeabed, set.seabed);
    register_mirror = set;
  endtask

  task automatic apply(register_set_t set, bit with_clear);
    logic [31:0] status;

    int noise;

    if (handshake_open)
      fail("bench: APPLY issued while a handshake was open");
    write_settings(set);
    inflight_set = set;
    inflight_clear = with_clear;
    handshake_open = 1'b1;
    handshake_disturbed = 1'b0;

    // Another slave's wait states could hold the read back until BUSY has fallen.
    noise = bus_noise_percent;
    bus_noise_percent = 0;
    bus_write(AddressControl, with_clear ? Apply | Clear : Apply);
    bus_read(AddressStatus, status);
    bus_noise_percent = noise;
    if (status !== 32'h1)
      fail($sformatf("STATUS reads %08h right after APPLY, BUSY expected", status));
  endtask

  // A second APPLY in the cycle after the first, with DETECTION changed in between, must be ignored.
  task automatic apply_twice(register_set_t set, logic [31:0] detection);
    logic [31:0] value;
    int noise;

    if (handshake_open)
      fail("bench: APPLY issued while a handshake was open");
    write_settings(set);
    inflight_set = set;
    inflight_clear = 1'b0;
    handshake_open = 1'b1;
    handshake_disturbed = 1'b0;
    noise = bus_noise_percent;
    bus_noise_percent = 0;
    void'(bus_post(1'b1, AddressControl, Apply));
    void'(bus_post(1'b1, AddressDetection, detection));
    void'(bus_post(1'b1, AddressControl, Apply));
    bus_read(AddressStatus, value);
    bus_noise_percent = noise;
    if (value !== 32'h1)
      fail($sformatf("STATUS reads %08h after two APPLY writes", value));
    register_mirror.detection = detection;
    check_register(AddressDetection, detection, "DETECTION written during a handshake");
  endtask

  // BUSY polling
  task automatic settle();
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      bus_read(AddressStatus, status);
      polls++;
    end while (status !== 32'h0 && polls < 200);
    if (status !== 32'h0)
      fail($sformatf("STATUS still %08h after %0d reads", status, polls));
    if (handshake_open) begin
      if (handshake_disturbed)
        pending_known = 1'b0;
      else begin
        core_pending = inflight_set;
        clear_carried = clear_carried | inflight_clear;
        pending_known = 1'b1;
      end
      handshake_open = 1'b0;
      handshake_disturbed = 1'b0;
    end
  endtask

  task automatic check_irq_status(logic [3:0] expected);
    logic [31:0] value;

    bus_read(AddressIrqStatus, value);
    if (value !== 32'(expected))
      fail($sformatf("IRQ_STATUS reads %08h, expected %08h", value, 32'(expected)));
    if (irq !== |(value[3:0] & irq_enable_mirror))
      fail($sformatf("irq is %b with IRQ_STATUS %08h and IRQ_ENABLE %h", irq, value, irq_enable_mirror));
    if (value != 0) begin
      bus_write(AddressIrqStatus, value);
      check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after clearing");
      repeat (2) @(negedge hclk);
      if (irq !== 1'b0)
        fail("irq still high after IRQ_STATUS was cleared");
    end
  endtask

  // Events since the last check
  task automatic expect_events(logic [3:0] extra);
    logic [3:0] expected;

    repeat (12) @(negedge hclk);
    expected = extra;
    if (ping_done_events != ping_done_checked)
      expected = expected | PingDone;
    if (framing_events != framing_checked)
      expected = expected | FramingError;
    ping_done_checked = ping_done_events;
    framing_checked = framing_events;
    check_irq_status(expected);
  endtask

  task automatic forget_events();
    ping_done_checked = ping_done_events;
    framing_checked = framing_events;
  endtask

  // Resets
  task automatic assert_fabric_reset();
    hresetn = 1'b0;
    if (handshake_open)
      handshake_disturbed = 1'b1;
    register_mirror = ResetSet;
    irq_enable_mirror = '0;
  endtask

  // Release with posted transfers
  task automatic release_fabric_reset();
    if (!hreset_release_request)
      hreset_release_request = 1'b1;
    while (hresetn !== 1'b1) @(bus_step);
    if (ahb_readyout !== 1'b1)
      fail("ahb_readyout low in the first cycle after hresetn");
  endtask

  // Both resets, exact length
  task automatic reset_both(real length_ns);
    @(negedge hclk);
    rst_n = 1'b0;
    assert_fabric_reset();
    #(length_ns - 1.0);
    hreset_release_request = 1'b1;
    #1.0;
    rst_n = 1'b1;
    while (hresetn !== 1'b1) @(bus_step);
    forget_events();
    repeat (4) @(negedge clk);
  endtask

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Pings
  task automatic post_segment(int beats, int tlast_beat, int length);
    while (segment_active) @(stream_step);
    segment_beats = beats;
    segment_tlast = tlast_beat;
    segment_length = length;
    segment_sent = 0;
    segment_aborted = 1'b0;
    segment_active = 1'b1;
  endtask

  task automatic wait_source();
    while (segment_active) @(stream_step);
  endtask

  task automatic finish_vote();
    while (records_pending != 0 || input_state == InputVote) @(stream_step);
  endtask

  task automatic send_ping(int length);
    if (pending_known && !handshake_open && core_pending.beam_length != length)
      fail($sformatf("bench: a ping of N = %0d sent with N = %0d pending", length, core_pending.beam_length));
    post_segment(128 * length, 128 * length - 1, length);
    wait_source();
  endtask

  task automatic run_scene_ping(scene_t scene);
    generate_ping(scene);
    send_ping(scene.length);
    finish_vote();
  endtask

  task automatic start_scenario(int kind, int e0, int e1, int a0, int a1);
    scenario = kind;
    region_e0 = e0;
    region_e1 = e1;
    region_a0 = a0;
    region_a1 = a1;
    scenario_hits = 0;
    scenario_misses = 0;
  endtask

  task automatic end_scenario(string name, int least_hits, int most_misses);
    if (scenario_hits < least_hits || scenario_misses > most_misses)
      fail($sformatf("%s: %0d beams show it and %0d do not, at least %0d and at most %0d expected", name,
                     scenario_hits, scenario_misses, least_hits, most_misses));
    scenario = ScenarioNone;
  endtask

  // Runs

  task automatic run_workload();
    scene_t scene;
    real busy_start_ns;
    int  first_cycles;

    reset_both(100.0);
    set_irq_enable(PingDone);
    quiet_inputs = 1'b1;

    scene = standard_scene(256);
    generate_ping(scene);
    post_segment(128 * 256, 128 * 256 - 1, 256);
    wait_source();
    busy_start_ns = first_beat_ns;

    // The second ping waits on bf_tready while the first is voted
    scene.seabed_shift = 1;
    generate_ping(scene);
    post_segment(128 * 256, 128 * 256 - 1, 256);
    while (ping_done_events != ping_done_checked + 1) @(stream_step);
    first_cycles = ping_cycles;
    $display("FIGURE ping_cycles %0d", first_cycles);
    if (first_cycles > 34000)
      fail($sformatf("ping took %0d cycles, the limit is 34000", first_cycles));
    expect_events(0);
    if (full_lists == 0 || first_cleared == 0)
      fail("bench: the stimulus neither filled nor overflowed a list");

    wait_source();
    finish_vote();
    $display("FIGURE busy_start_ns %0.1f", busy_start_ns);
    $display("FIGURE busy_end_ns %0.1f", last_record_ns);
    expect_events(0);

    // Idle interval
    repeat (100) @(negedge clk);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (4000) @(negedge clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (irq !== 1'b0 || bf_tready !== 1'b1 || rec_tvalid !== 1'b0)
      fail("block not idle after the workload");
  endtask

  task automatic run_stalls();
    register_set_t set;
    register_set_t next_set;
    scene_t scene;

    reset_both(100.0);
    set_irq_enable(4'hF);
    bus_noise_percent = 20;
    set = random_set(80);
    apply(set, 1'b0);
    settle();

    // Long stall over the last records
    source_gap = 25;
    sink_ready_percent = 60;
    generate_ping(standard_scene(80));
    send_ping(80);
    while (record_index < Beams - 12) @(stream_step);
    sink_hold = 1'b1;

    // Next ping and settings during the stall
    next_set = random_set(64);
    generate_ping(standard_scene(64));
    post_segment(128 * 64, 128 * 64 - 1, 64);
    apply(next_set, 1'b0);
    settle();
    repeat (3000) @(negedge clk);
    if (records_pending == 0)
      fail("bench: the stall did not hold back the last records");
    sink_hold = 1'b0;
    while (ping_done_events != ping_done_checked + 1) @(stream_step);
    expect_events(0);

    // Heavy bubbles, slow sink
    source_gap = 40;
    sink_ready_percent = 30;
    wait_source();
    finish_vote();
    expect_events(0);

    // Fast and slow sink phases
    source_gap = 0;
    sink_ready_percent = 100;
    scene = standard_scene(64);
    scene.seabed_shift = 2;
    generate_ping(scene);
    send_ping(64);
    while (records_pending > 0) begin
      sink_ready_percent = random_below(2) == 0 ? 95 : 15;
      repeat (random_between(1, 40)) @(negedge clk);
    end
    finish_vote();
    sink_ready_percent = 100;
    expect_events(0);
  endtask

  task automatic check_reset_registers();
    check_register(AddressControl, 32'h0, "CONTROL");
    check_register(AddressStatus, 32'h0, "STATUS");
    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS");
    check_register(AddressIrqEnable, 32'h0, "IRQ_ENABLE");
    check_register(AddressBeamLength, ResetSet.beam_length, "BEAM_LENGTH");
    check_register(AddressDetection, ResetSet.detection, "DETECTION");
    check_register(AddressVote, ResetSet.vote, "VOTE");
    check_register(AddressSeabed, ResetSet.seabed, "SEABED");
  endtask

  task automatic run_register_checks();
    logic [31:0] value;
    int id;
    logic [7:0] unused [4] = '{8'h20, 8'h44, 8'h80, 8'hFC};

    check_reset_registers();

    // Field masks
    bus_write(AddressDetection, 32'hFFFF_FFFF);
    check_register(AddressDetection, 32'hFFFF_00FF, "DETECTION after all ones");
    bus_write(AddressVote, 32'hFFFF_FFFF);
    check_register(AddressVote, 32'h003F_FFFF, "VOTE after all ones");
    bus_write(AddressSeabed, 32'hFFFF_FFFF);
    check_register(AddressSeabed, 32'hFFFF_7FFF, "SEABED after all ones");
    bus_write(AddressSeabed, 32'h5A5A_A5A5);
    check_register(AddressSeabed, 32'h5A5A_25A5, "SEABED");
    bus_write(AddressIrqEnable, 32'hFFFF_FFF0);
    check_register(AddressIrqEnable, 32'h0, "IRQ_ENABLE after upper bits");
    bus_write(AddressIrqEnable, 32'hFFFF_FFFF);
    check_register(AddressIrqEnable, 32'hF, "IRQ_ENABLE after all ones");
    bus_write(AddressStatus, 32'hFFFF_FFFF);
    check_register(AddressStatus, 32'h0, "STATUS after a write");
    bus_write(AddressBeamLength, 32'h0001_0100);
    check_register(AddressBeamLength, 32'd256, "BEAM_LENGTH after a write with bit 16 set");
    bus_write(AddressBeamLength, 32'd1000);
    check_register(AddressBeamLength, 32'd1000, "BEAM_LENGTH");

    // Unmapped addresses
    foreach (unused[i]) begin
      bus_write(unused[i], 32'hFFFF_FFFF);
      check_register(unused[i], 32'h0, $sformatf("address %02h", unused[i]));
    end
    check_register(AddressDetection, 32'hFFFF_00FF, "DETECTION after writes elsewhere");
    check_register(AddressVote, 32'h003F_FFFF, "VOTE after writes elsewhere");
    check_register(AddressSeabed, 32'h5A5A_25A5, "SEABED after writes elsewhere");
    check_register(AddressBeamLength, 32'd1000, "BEAM_LENGTH after writes elsewhere");
    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after writes elsewhere");

    // Reads after writes
    for (int i = 0; i < 8; i++) begin
      logic [31:0] pattern;
      int read_id;

      pattern = random_word();
      id = bus_post(1'b1, AddressSeabed, pattern);
      read_id = bus_post(1'b0, i % 2 == 0 ? AddressSeabed : AddressVote, '0);
      while (bus_completed <= read_id) @(bus_step);
      value = bus_result[read_id % 1024];
      if (i % 2 == 0 && value !== (pattern & 32'hFFFF_7FFF))
        fail($sformatf("read after write of SEABED gives %08h, expected %08h", value, pattern));
      if (i % 2 == 1 && value !== 32'h003F_FFFF)
        fail($sformatf("read of VOTE after a write of SEABED gives %08h", value));
    end

    // Refused length, ignored APPLY, clears
    bus_write(AddressBeamLength, 32'd63);
    check_register(AddressBeamLength, 32'd1000, "BEAM_LENGTH after a refused value");
    apply_twice(ResetSet, ResetSet.detection);
    settle();
    check_register(AddressIrqStatus, 32'(LengthRefused | ApplyIgnored), "IRQ_STATUS after two events");
    if (irq !== 1'b1)
      fail("irq low with enabled status bits set");
    bus_write(AddressIrqStatus, 32'(ApplyIgnored));
    check_register(AddressIrqStatus, 32'(LengthRefused), "IRQ_STATUS after clearing APPLY_IGNORED");
    bus_write(AddressIrqEnable, 32'(ApplyIgnored));
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0)
      fail("irq high with no enabled status bit set");
    bus_write(AddressIrqStatus, 32'hFFFF_FFFF);
    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after clearing all");
    check_register(AddressControl, 32'h0, "CONTROL after APPLY");
  endtask

  task automatic run_settings();
    register_set_t sets [9];
    logic [31:0] value;
    scene_t scene;

    reset_both(100.0);
    run_register_checks();
    set_irq_enable(4'hF);
    bus_noise_percent = 20;
    foreach (sets[i])
      sets[i] = random_set(i % 2 == 0 ? 64 : 70);
    apply(sets[0], 1'b0);
    settle();

    // Capture in mid-detection
    generate_ping(standard_scene(64));
    post_segment(128 * 64, 128 * 64 - 1, 64);
    while (segment_sent < 3000) @(stream_step);
    apply(sets[1], 1'b0);
    settle();
    wait_source();
    finish_vote();
    expect_events(0);

    // Capture in the lane drain
    generate_ping(standard_scene(70));
    post_segment(128 * 70, 128 * 70 - 1, 70);
    while (segment_sent < 128 * 70 - 10) @(stream_step);
    apply(sets[2], 1'b0);
    settle();
    wait_source();
    finish_vote();
    expect_events(0);

    // Capture at the vote start
    generate_ping(standard_scene(64));
    post_segment(128 * 64, 128 * 64 - 1, 64);
    wait_source();
    apply(sets[3], 1'b0);
    settle();
    finish_vote();
    expect_events(0);

    // Capture in mid-vote, APPLY ignored
    generate_ping(standard_scene(70));
    send_ping(70);
    while (record_index < 400) @(stream_step);
    apply_twice(sets[4], sets[5].detection);
    settle();
    check_register(AddressDetection, sets[5].detection, "DETECTION written during a handshake");
    finish_vote();
    expect_events(ApplyIgnored);

    // Clear in mid-vote
    generate_ping(standard_scene(64));
    send_ping(64);
    while (record_index < 500) @(stream_step);
    apply(sets[6], 1'b1);
    settle();
    finish_vote();
    expect_events(0);
    start_scenario(ScenarioCleared, 0, 31, 0, 31);
    run_scene_ping(standard_scene(64));
    end_scenario("every beam cleared", 500, 0);
    expect_events(0);

    // CLEAR without APPLY does nothing
    bus_write(AddressControl, Clear);
    check_register(AddressStatus, 32'h0, "STATUS after CLEAR alone");
    scene = standard_scene(64);
    scene.seabed_shift = 1;
    run_scene_ping(scene);
    expect_events(0);

    // Two sets before one ping
    apply(sets[7], 1'b1);
    settle();
    apply(sets[8], 1'b0);
    settle();
    start_scenario(ScenarioCleared, 0, 31, 0, 31);
    run_scene_ping(standard_scene(sets[8].beam_length));
    end_scenario("every beam cleared", 500, 0);
    expect_events(0);
  endtask

  task automatic run_framing();
    register_set_t set;
    scene_t scene;

    reset_both(100.0);
    set_irq_enable(4'hF);
    set = random_set(64);
    apply(set, 1'b0);
    settle();
    source_gap = 10;

    // Early bf_tlast in mid-ping
    generate_ping(standard_scene(64));
    post_segment(5001, 5000, 64);
    wait_source();
    expect_events(0);
    run_scene_ping(standard_scene(64));
    expect_events(0);

    // Early bf_tlast, clear carried
    apply(random_set(64), 1'b1);
    settle();
    post_segment(1, 0, 64);
    wait_source();
    expect_events(0);
    post_segment(4 * 64, 4 * 64 - 1, 64);
    wait_source();
    expect_events(0);
    start_scenario(ScenarioCleared, 0, 31, 0, 31);
    run_scene_ping(standard_scene(64));
    end_scenario("every beam cleared", 500, 0);
    expect_events(0);

    // Late bf_tlast
    generate_ping(standard_scene(64));
    post_segment(128 * 64 + 3, 128 * 64 + 2, 64);
    wait_source();
    finish_vote();
    if (input_state != InputIdle)
      fail("bench: input not realigned after a late bf_tlast");
    expect_events(0);
    run_scene_ping(standard_scene(64));
    expect_events(0);

    // Missing bf_tlast
    generate_ping(standard_scene(64));
    post_segment(128 * 64, -1, 64);
    wait_source();
    finish_vote();
    generate_ping(standard_scene(64));
    post_segment(128 * 64, 128 * 64 - 1, 64);
    wait_source();
    if (input_state != InputIdle || ping_done_events != ping_done_checked + 1)
      fail("bench: the ping after a missing bf_tlast was not dropped");
    expect_events(0);
    scene = standard_scene(64);
    scene.seabed_shift = 1;
    run_scene_ping(scene);
    expect_events(0);
  endtask

  task automatic run_lengths();
    register_set_t set;
    scene_t scene;
    int refused [4] = '{0, 63, 4097, 8191};

    reset_both(100.0);
    set_irq_enable(4'hF);

    // Refused lengths
    foreach (refused[i]) begin
      bus_write(AddressBeamLength, 32'(refused[i]));
      check_register(AddressBeamLength, 32'd256, $sformatf("BEAM_LENGTH after writing %0d", refused[i]));
      check_register(AddressIrqStatus, 32'(LengthRefused), "IRQ_STATUS after a refused length");
      bus_write(AddressIrqStatus, 32'(LengthRefused));
    end
    bus_write(AddressBeamLength, 32'd4096);
    check_register(AddressBeamLength, 32'd4096, "BEAM_LENGTH");
    bus_write(AddressBeamLength, 32'd64);
    check_register(AddressBeamLength, 32'd64, "BEAM_LENGTH");
    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after accepted lengths");

    // Shortest beams
    set = random_set(64);
    apply(set, 1'b0);
    settle();
    run_scene_ping(standard_scene(64));
    expect_events(0);

    // Longest beams, widest tolerance
    set = make_set(4096, 48, 16, 255, 255, 4, 300, 3, 32, 16);
    apply(set, 1'b0);
    settle();
    bus_write(AddressBeamLength, 32'd4097);
    check_register(AddressBeamLength, 32'd4096, "BEAM_LENGTH after a refused value");
    scene = standard_scene(4096);
    scene.end_returns = 40;
    scene.spikes = 400;
    run_scene_ping(scene);
    expect_events(LengthRefused);
  endtask

  task automatic run_edges();
    register_set_t set;

    reset_both(100.0);
    set_irq_enable(4'hF);

    // Exact matches only, so the count of a plane peak is its number of neighbours
    set = make_set(96, 48, 16, 0, 0, 4, 40, 2, 32, 16);
    apply(set, 1'b0);
    settle();
    generate_edges(96, 44);
    scenario_range = 44;
    start_scenario(ScenarioCorners, 0, 31, 0, 31);
    send_ping(96);
    finish_vote();
    end_scenario("plane peaks inconsistent at corners only", 120, 0);
    expect_events(0);

    set = make_set(96, 48, 16, 0, 0, 1, 40, 2, 32, 16);
    apply(set, 1'b0);
    settle();
    generate_edges(96, 44);
    send_ping(96);
    finish_vote();
    expect_events(0);
  endtask

  task automatic run_seabed();
    register_set_t set;
    scene_t scene;

    reset_both(100.0);
    set_irq_enable(4'hF);

    // Acquisition after reset
    set = make_set(96, 48, 16, 4, 12, 3, 10, 2, 64, 48);
    apply(set, 1'b0);
    settle();
    scene = standard_scene(96);
    scene.obstacle_patches = 0;
    scene.extra_returns = 0;
    start_scenario(ScenarioCleared, 0, 31, 0, 31);
    run_scene_ping(scene);
    end_scenario("acquisition after a reset", 900, 0);
    expect_events(0);

    // Empty region and wall
    set = make_set(96, 48, 16, 4, 12, 3, 10, 0, 64, 48);
    apply(set, 1'b0);
    settle();
    scene = standard_scene(96);
    scene.seabed_shift = 2;
    scene.obstacle_patches = 0;
    scene.extra_returns = 0;
    scene.hide_e0 = 4;
    scene.hide_e1 = 9;
    scene.hide_a0 = 4;
    scene.hide_a1 = 9;
    scene.wall_e0 = 20;
    scene.wall_e1 = 25;
    scene.wall_a0 = 20;
    scene.wall_a1 = 25;
    scene.wall_range = 22;
    start_scenario(ScenarioWall, 20, 25, 20, 25);
    run_scene_ping(scene);
    end_scenario("wall reported as an obstacle with no bottom", 30, 6);
    expect_events(0);

    // Decay to zero
    set = make_set(96, 48, 16, 4, 12, 3, 10, 7, 64, 48);
    apply(set, 1'b0);
    settle();
    start_scenario(ScenarioDecayed, 4, 9, 4, 9);
    run_scene_ping(scene);
    end_scenario("confidence decayed to zero", 30, 6);
    expect_events(0);

    // Reacquisition outside the old gate
    set = make_set(96, 48, 16, 4, 12, 3, 10, 3, 64, 48);
    apply(set, 1'b0);
    settle();
    scene.hide_range = 70;
    scene.wall_e1 = -1;
    start_scenario(ScenarioReacquired, 4, 9, 4, 9);
    run_scene_ping(scene);
    end_scenario("reacquisition with an open gate", 30, 6);
    expect_events(0);
  endtask

  // Event handshake against resets
  task automatic event_reset_sweep(bit fabric_side, int steps, real step_ns);
    logic [31:0] value;

    for (int step = 0; step < steps; step++) begin
      bit with_event;
      bit reported;

      with_event = step % 6 != 5;
      set_irq_enable(4'hF);
      check_irq_status(0);
      irq_seen = 1'b0;
      if (with_event) begin
        post_segment(1, 0, 64);
        wait_source();
      end
      else
        @(negedge clk);
      #(period_ns / 2.0 + 0.303 + step * step_ns);
      reported = irq_seen || irq === 1'b1;
      if (fabric_side) begin
        assert_fabric_reset();
        #100.0;
        void'(bus_post(1'b1, AddressIrqEnable, 32'hF));
        release_fabric_reset();
        irq_enable_mirror = 4'hF;
      end
      else
        core_reset(100.0);
      repeat (12) @(negedge hclk);
      bus_read(AddressIrqStatus, value);
      if (value & ~32'(FramingError))
        fail($sformatf("IRQ_STATUS %08h after a reset, only FRAMING_ERROR may be set", value));
      if (!with_event && value != 0)
        fail("a reset alone set an event");
      if (fabric_side && reported && value[1])
        fail($sformatf("framing error reported again after hresetn %0.1f ns after the event", step * step_ns));
      if (!fabric_side && reported && !value[1])
        fail("rst_n cleared a reported IRQ_STATUS bit");
      if (value != 0)
        bus_write(AddressIrqStatus, value);
      repeat (12) @(negedge hclk);
      check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after the event was cleared");
      forget_events();

      expect_fresh_framing_error();
    end
  endtask

  task automatic ping_done_reset(bit fabric_side, real offset_ns);
    logic [31:0] value;
    bit reported;

    set_irq_enable(4'hF);
    generate_ping(standard_scene(64));
    send_ping(64);
    finish_vote();
    irq_seen = 1'b0;
    #(period_ns / 2.0 + 0.303 + offset_ns);
    reported = irq_seen || irq === 1'b1;
    if (fabric_side) begin
      assert_fabric_reset();
      #100.0;
      release_fabric_reset();
      set_irq_enable(4'hF);
    end
    else
      core_reset(100.0);
    repeat (12) @(negedge hclk);
    bus_read(AddressIrqStatus, value);
    if (value & ~32'(PingDone))
      fail($sformatf("IRQ_STATUS %08h after a reset, only PING_DONE may be set", value));
    if (fabric_side && reported && value[0])
      fail($sformatf("ping done reported again after hresetn %0.1f ns after the event", offset_ns));
    if (!fabric_side && reported && !value[0])
      fail("rst_n cleared a reported PING_DONE");
    if (value != 0)
      bus_write(AddressIrqStatus, value);
    repeat (12) @(negedge hclk);
    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after PING_DONE was cleared");
    forget_events();
  endtask

  // Handshake back to idle
  task automatic expect_fresh_framing_error();
    post_segment(1, 0, 64);
    wait_source();
    expect_events(0);
  endtask

  // Settings handshake against resets
  task automatic handshake_reset_sweep(bit fabric_side, int steps, real step_ns);
    register_set_t set;

    for (int step = 0; step < steps; step++) begin
      set = random_set(64);
      write_settings(set);
      inflight_set = set;
      inflight_clear = 1'b0;
      handshake_open = 1'b1;
      handshake_disturbed = 1'b0;
      bus_write(AddressControl, Apply);
      #(0.303 + step * step_ns);
      if (fabric_side) begin
        assert_fabric_reset();
        #100.0;
        release_fabric_reset();
      end
      else
        core_reset(100.0);
      settle();
      check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after a reset in a settings handshake");
      if (fabric_side)
        check_register(AddressBeamLength, 32'd256, "BEAM_LENGTH after hresetn");
      forget_events();
    end
  endtask

  task automatic run_resets();
    register_set_t set;
    logic [31:0] value;
    scene_t scene;
    int write_id;
    int read_id;
    real asserted_ns;

    // Both resets from the initial state
    reset_both(100.0);
    set_irq_enable(4'hF);
    check_irq_status(0);
    bus_noise_percent = 15;

    // rst_n alone in mid-detection
    set = random_set(64);
    apply(set, 1'b0);
    settle();
    generate_ping(standard_scene(64));
    post_segment(128 * 64, 128 * 64 - 1, 64);
    while (segment_sent < 3000) @(stream_step);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    asserted_ns = $realtime;
    check_register(AddressBeamLength, set.beam_length, "BEAM_LENGTH during rst_n");
    check_register(AddressIrqEnable, 32'hF, "IRQ_ENABLE during rst_n");
    while (!segment_aborted) @(stream_step);

    // The next ping presses from the release, so its first beat goes in the first cycle bf_tready allows
    generate_ping(standard_scene(256));
    post_segment(128 * 256, 128 * 256 - 1, 256);
    start_scenario(ScenarioCleared, 0, 31, 0, 31);
    if ($realtime < asserted_ns + 100.0)
      #(asserted_ns + 100.0 - $realtime);
    rst_n = 1'b1;
    wait_source();
    finish_vote();
    end_scenario("every beam cleared after rst_n", 500, 0);
    expect_events(0);

    // rst_n alone with a record waiting
    set = random_set(64);
    apply(set, 1'b0);
    settle();
    sink_ready_percent = 30;
    generate_ping(standard_scene(64));
    send_ping(64);
    while (record_index < 300 || !record_waiting) @(stream_step);
    #(period_ns * 0.2);
    core_reset(100.0);
    sink_ready_percent = 100;
    repeat (50) @(negedge clk);
    expect_events(0);

    // hresetn alone in a wait state
    set = random_set(64);
    apply(set, 1'b0);
    settle();
    generate_ping(standard_scene(64));
    post_segment(128 * 64, 128 * 64 - 1, 64);
    while (segment_sent < 2000) @(stream_step);
    bus_noise_percent = 0;
    bus_wait_seen = 1'b0;
    write_id = bus_post(1'b1, AddressVote, 32'h0001_0203);
    read_id = bus_post(1'b0, AddressVote, '0);
    while (!bus_wait_seen) @(bus_step);
    #3.3;
    assert_fabric_reset();
    while (bus_completed <= read_id) @(bus_step);
    #100.0;

    // First-cycle write after hresetn
    write_id = bus_post(1'b1, AddressIrqEnable, 32'hF);
    release_fabric_reset();
    while (bus_completed <= write_id) @(bus_step);
    irq_enable_mirror = 4'hF;
    check_register(AddressIrqEnable, 32'hF, "IRQ_ENABLE written in the first cycle after hresetn");
    check_register(AddressStatus, 32'h0, "STATUS after hresetn");
    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after hresetn");
    check_register(AddressBeamLength, ResetSet.beam_length, "BEAM_LENGTH after hresetn");
    check_register(AddressDetection, ResetSet.detection, "DETECTION after hresetn");
    check_register(AddressVote, ResetSet.vote, "VOTE after hresetn");
    check_register(AddressSeabed, ResetSet.seabed, "SEABED after hresetn");
    wait_source();
    finish_vote();
    expect_events(0);

    // First-cycle read after hresetn
    @(negedge hclk);
    assert_fabric_reset();
    repeat (4) @(negedge hclk);
    #1.0;
    read_id = bus_post(1'b0, AddressVote, '0);
    release_fabric_reset();
    while (bus_completed <= read_id) @(bus_step);
    if (bus_result[read_id % 1024] !== ResetSet.vote)
      fail($sformatf("VOTE reads %08h in the first cycle after hresetn", bus_result[read_id % 1024]));
    set_irq_enable(4'hF);

    // Both resets in mid-traffic
    set = random_set(64);
    apply(set, 1'b0);
    settle();
    generate_ping(standard_scene(64));
    post_segment(128 * 64, 128 * 64 - 1, 64);
    while (segment_sent < 1500) @(stream_step);
    #(period_ns * 0.63);
    rst_n = 1'b0;
    assert_fabric_reset();
    #100.0;
    write_id = bus_post(1'b1, AddressSeabed, 32'h2233_4455);
    read_id = bus_post(1'b0, AddressSeabed, '0);
    release_fabric_reset();
    while (bus_completed <= read_id) @(bus_step);
    if (bus_result[read_id % 1024] !== 32'h2233_4455)
      fail("SEABED written in the first cycle after hresetn, with rst_n low, reads back wrong");
    @(negedge hclk);
    assert_fabric_reset();
    repeat (5) @(negedge hclk);
    #1.0;
    read_id = bus_post(1'b0, AddressDetection, '0);
    release_fabric_reset();
    while (bus_completed <= read_id) @(bus_step);
    if (bus_result[read_id % 1024] !== ResetSet.detection)
      fail("DETECTION read in the first cycle after hresetn, with rst_n low, is wrong");
    #37.1;
    rst_n = 1'b1;
    set_irq_enable(4'hF);
    check_register(AddressStatus, 32'h0, "STATUS after both resets");
    check_register(AddressIrqStatus, 32'h0, "IRQ_STATUS after both resets");
    check_register(AddressBeamLength, ResetSet.beam_length, "BEAM_LENGTH after both resets");
    check_register(AddressVote, ResetSet.vote, "VOTE after both resets");
    forget_events();

    // Seabed cleared again
    apply(random_set(64), 1'b0);
    settle();
    start_scenario(ScenarioCleared, 0, 31, 0, 31);
    run_scene_ping(standard_scene(64));
    end_scenario("every beam cleared after both resets", 500, 0);
    expect_events(0);

    // Framing error sweeps
    bus_noise_percent = 0;
    event_reset_sweep(1'b1, 36, 4.7);
    event_reset_sweep(1'b0, 36, 4.7);

    // Settings handshake sweeps
    handshake_reset_sweep(1'b1, 20, 9.3);
    handshake_reset_sweep(1'b0, 20, 9.3);

    // Ping done against each reset
    set = random_set(64);
    apply(set, 1'b0);
    settle();
    ping_done_reset(1'b1, 0.0);
    ping_done_reset(1'b1, 33.0);
    ping_done_reset(1'b1, 71.0);
    ping_done_reset(1'b0, 9.0);
    apply(set, 1'b0);
    settle();
    ping_done_reset(1'b0, 52.0);

    // Final ping
    apply(random_set(64), 1'b0);
    settle();
    scene = standard_scene(64);
    scene.seabed_shift = 3;
    run_scene_ping(scene);
    expect_events(0);
  endtask

  task automatic run_capture();
    register_set_t set;

    reset_both(100.0);
    @(negedge clk);
    scan_mode = 1'b1;
    capture_mode = 1'b1;
    set_irq_enable(4'hF);
    check_register(AddressIrqEnable, 32'hF, "IRQ_ENABLE in capture mode");
    set = random_set(64);
    apply(set, 1'b0);
    settle();
    source_gap = 10;
    sink_ready_percent = 70;
    bus_noise_percent = 20;
    run_scene_ping(standard_scene(64));
    expect_events(0);
  endtask

  // Watchdogs
  initial begin : watchdog
    int last;

    last = -1;
    forever begin
      #200_000.0;
      if (progress == last) begin
        fail("watchdog: no beat, record or bus transfer for 200 us");
        $display("BENCH FAIL");
        $finish;
      end
      last = progress;
    end
  end

  initial begin : time_limit
    #1.0;
    #(2_000_000.0 * period_ns);
    fail("watchdog: the run's time limit was reached");
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection
  initial begin : main
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    repeat (4)
      void'(random_word());
    model = new();

    // Both resets fall at time zero, so that the design's own checks never see its unknown start state.
    // rst_n then rises for two clk edges before the run's own reset, because a simulator that starts every
    // flop at zero would otherwise never see the synchronized core reset fall, and gated flops would miss it.
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1.0;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    case (test)
      "workload": run_workload();
      "stalls":   run_stalls();
      "settings": run_settings();
      "framing":  run_framing();
      "lengths":  run_lengths();
      "edges":    run_edges();
      "seabed":   run_seabed();
      "resets":   run_resets();
      "capture":  run_capture();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    repeat (10) @(negedge hclk);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses", error_count);
    $finish;
  end

endmodule
