// Testbench of the lane threshold at its edges: every tested peak cell is the threshold or one above it
module threshold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tracker_model::*;

  localparam logic [7:0] AddressControl    = 8'h00;
  localparam logic [7:0] AddressStatus     = 8'h04;
  localparam logic [7:0] AddressBeamLength = 8'h10;
  localparam logic [7:0] AddressDetection  = 8'h14;

  localparam int Beams = 1024;
  localparam int Length = 64;
  localparam int Pings = 4;

  // Both test cells lie outside each other's windows, and every other cell
  // of the beam is background, so each test cell's window holds background
  // alone and its threshold is known before the ping is sent.
  localparam int TestRanges [2] = '{20, 43};

  // Clocks
  real  period_ns = 5.88;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 5.88;
    forever #(period_ns / 2.0) clk = ~clk;
  end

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
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         irq;
  logic [15:0]  scan_out;

  assign ahb_ready = ahb_readyout;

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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Random numbers
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // The sink's stalls come from a generator of their own, so that the
  // ping's samples do not depend on the order of processes.
  logic [63:0] stall_state = 64'hB5AD_4ECE_DA1C_E2A9;

  function automatic bit stall_now();
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 7);
    stall_state = stall_state ^ (stall_state << 17);
    return stall_state[47:16] % 10 == 0;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // Settings of each ping
  // The first ping's factor has both nibbles odd and the others cover the
  // nibbles' high and low values. Background stays below the threshold,
  // since every factor is above 1.5.
  int unsigned factors [Pings] = '{8'h35, 8'hCA, 8'h9F, 8'hF3};
  model_settings_t settings;

  function automatic model_settings_t ping_settings(int unsigned factor);
    model_settings_t set;

    set.beam_length = Length;
    set.factor = factor;
    set.hysteresis = 0;
    set.tol_base = 4;
    set.tol_slope = 8;
    set.vote_min = 3;
    set.gate = 64;
    set.gain_shift = 2;
    set.rise = 8'h20;
    set.decay = 8'h10;
    set.alarm_range = 0;
    set.alarm_classes = 7;
    return set;
  endfunction

  // Host bus
  // Inputs change and outputs are read at the falling edge of hclk, so a
  // phase seen there with ahb_readyout high ends at the next rising edge.
  task automatic bus_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'd2;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'd2;
    while (ahb_readyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'd0;
    ahb_wdata = write ? data : '0;
    while (ahb_readyout !== 1'b1) @(negedge hclk);
    read_data = ahb_rdata;
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;

    bus_transfer(1'b1, address, data, unused);
  endtask

  task automatic apply_factor(int unsigned factor);
    logic [31:0] status;
    int polls;

    bus_write(AddressBeamLength, 32'(Length));
    bus_write(AddressDetection, {16'd0, 8'd0, 8'(factor)});
    bus_write(AddressControl, 32'h1);
    polls = 0;
    do begin
      bus_transfer(1'b0, AddressStatus, '0, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0])
      fail("STATUS still BUSY 100 reads after APPLY");
  endtask

  // Ping data
  typedef logic [15:0] beam_samples_t [];

  beam_samples_t samples [Beams];
  int            cells_at_threshold = 0;
  int            cells_above = 0;
  int            ping_cells_above = 0;

  function automatic int unsigned threshold_of(beam_samples_t beam, int range, int unsigned factor);
    int unsigned sum_lag;
    int unsigned sum_lead;

    sum_lag = 0;
    for (int j = range - 18; j <= range - 3; j++)
      sum_lag += 32'(beam[j]);
    sum_lead = 0;
    for (int j = range + 3; j <= range + 18; j++)
      sum_lead += 32'(beam[j]);
    return ((sum_lag > sum_lead ? sum_lag : sum_lead) * factor) >> 8;
  endfunction

  function automatic void generate_ping(int unsigned factor);
    for (int beam = 0; beam < Beams; beam++) begin
      int base;

      base = random_between(64, 3600);
      samples[beam] = new[Length];
      for (int r = 0; r < Length; r++)
        samples[beam][r] = 16'(base + random_between(0, base / 8));
      foreach (TestRanges[i]) begin
        int unsigned threshold;

        threshold = threshold_of(samples[beam], TestRanges[i], factor);
        if (random_word() % 2 == 0) begin
          samples[beam][TestRanges[i]] = 16'(threshold);
          cells_at_threshold++;
        end
        else begin
          samples[beam][TestRanges[i]] = 16'(threshold + 1);
          cells_above++;
          ping_cells_above++;
        end
      end
    end
  endfunction

  // Beat b of a ping carries sample b % N of group b / N, whose lane l is
  // row 8 * (g % 4) + l at azimuth g / 4.
  function automatic logic [127:0] beat_word(int beat);
    logic [127:0] word;
    int group;
    int sample;

    group = beat / Length;
    sample = beat % Length;
    for (int lane = 0; lane < 8; lane++)
      word[16 * lane +: 16] = samples[32 * (8 * (group % 4) + lane) + group / 4][sample];
    return word;
  endfunction

  // Model
  tracker_ref #(6) model;
  logic [127:0]    expected [Beams];

  // Streams
  // Inputs change and outputs are read at the falling edge of clk, so a
  // handshake seen there completes at the next rising edge.
  int  beats_sent = 0;
  bit  sending = 1'b0;
  bit  beat_taken = 1'b0;
  int  records_seen = 0;
  bit  checking = 1'b0;
  int  last_progress = 0;
  int  progress = 0;

  always @(negedge clk) begin
    if (beat_taken) begin
      beats_sent++;
      progress++;
    end
    if (sending && beats_sent < 128 * Length) begin
      bf_tvalid = 1'b1;
      bf_tdata = beat_word(beats_sent);
      bf_tlast = beats_sent == 128 * Length - 1;
    end
    else begin
      bf_tvalid = 1'b0;
      bf_tlast = 1'b0;
      bf_tdata = '0;
    end
    beat_taken = bf_tvalid && bf_tready === 1'b1;

    rec_tready = !stall_now();
    if (rec_tvalid === 1'b1 && rec_tready) begin
      progress++;
      if (!checking || records_seen >= Beams)
        fail($sformatf("record accepted with no record expected: %032h", rec_tdata));
      else begin
        if (rec_tdata !== expected[records_seen])
          fail($sformatf("record %0d differs: expected %032h, seen %032h", records_seen, expected[records_seen],
                         rec_tdata));
        if (rec_tlast !== (records_seen == Beams - 1))
          fail($sformatf("rec_tlast is %b on record %0d", rec_tlast, records_seen));
        records_seen++;
      end
    end
  end

  // Watchdog
  initial begin
    forever begin
      #50000;
      if (progress == last_progress) begin
        fail("watchdog: no beat or record for 50 us");
        $finish;
      end
      last_progress = progress;
    end
  end

  // Test
  initial begin
    int seed;
    int entries;

    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (seed > 1)
      for (int ping = 1; ping < Pings; ping++)
        factors[ping] = random_between(8'h18, 8'hFF);
    model = new();

    // Both resets fall after time zero but before the first clock edge, so
    // that every flop with an asynchronous reset sees the edge whatever its
    // start state, and no assertion samples the state before the reset.
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1000;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int ping = 0; ping < Pings; ping++) begin
      settings = ping_settings(factors[ping]);
      apply_factor(factors[ping]);
      generate_ping(factors[ping]);
      for (int beam = 0; beam < Beams; beam++)
        model.lists[beam] = model.detect_beam(settings, samples[beam]);
      model.vote(settings);
      foreach (expected[beam])
        expected[beam] = model.records[beam];

      // Each cell one above its threshold is a peak and no other cell is, so
      // the model's records hold exactly that many entries.
      entries = 0;
      foreach (expected[beam])
        for (int i = 0; i < 6; i++)
          if (expected[beam][15 * i + 12 +: 3] != 3'd0)
            entries++;
      if (entries != ping_cells_above)
        fail($sformatf("bench: the model finds %0d peaks for %0d cells above the threshold", entries,
                       ping_cells_above));
      ping_cells_above = 0;

      // Set between falling edges, so that the stream process sees a whole ping
      @(posedge clk);
      records_seen = 0;
      beats_sent = 0;
      checking = 1'b1;
      sending = 1'b1;
      while (records_seen < Beams) @(posedge clk);
      sending = 1'b0;
      checking = 1'b0;
      $display("ping %0d: factor %02h, %0d records checked", ping, factors[ping], records_seen);
    end

    $display("%0d test cells at the threshold and %0d one above it", cells_at_threshold, cells_above);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
