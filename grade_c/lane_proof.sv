// Release 2.2's lane and the revision's lane side by side behind one input
// stage, with their lists compared on every cycle. The assertions below the
// outputs are the invariant that makes the comparison close by induction.
module lane_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  bf_sample,
  input  logic         bf_tvalid,
  input  logic         bf_tlast,
  input  logic         vote_done,

  input  logic [12:0]  beam_length,
  input  logic [7:0]   factor,
  input  logic [15:0]  hysteresis
);

  localparam int K = 6;
  localparam int LineLength = $bits(u_revision.line_index);

  // Input stage
  logic         bf_tready;
  logic         lane_advance;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [11:0]  beat_sample;

  stream_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bf_tdata       ({112'd0, bf_sample}),
    .bf_tvalid      (bf_tvalid),
    .bf_tlast       (bf_tlast),
    .bf_tready      (bf_tready),
    .beam_length    (beam_length),
    .vote_done      (vote_done),
    .ping_start     (),
    .framing_error  (),
    .lane_advance   (lane_advance),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sample    (beat_sample),
    .beat_beam_last (),
    .beat_group     ()
  );

  // Lanes
  logic [127:0] release_word;
  logic         release_ending;
  logic         release_ready;
  logic [127:0] revision_word;
  logic         revision_ending;
  logic         revision_ready;

  cfar_lane_release #(
    .K (K)
  ) u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (lane_advance),
    .beat_valid   (beat_valid),
    .sample       (beat_data[15:0]),
    .sample_index (beat_sample),
    .beam_length  (beam_length),
    .factor       (factor),
    .hysteresis   (hysteresis),
    .list_word    (release_word),
    .list_ending  (release_ending),
    .list_ready   (release_ready)
  );

  cfar_lane #(
    .K (K)
  ) u_revision (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (lane_advance),
    .beat_valid   (beat_valid),
    .sample       (beat_data[15:0]),
    .sample_index (beat_sample),
    .beam_length  (beam_length),
    .factor       (factor),
    .hysteresis   (hysteresis),
    .list_word    (revision_word),
    .list_ending  (revision_ending),
    .list_ready   (revision_ready)
  );

  // Environment
  // The proof starts in reset, and reset may come again at any cycle.
  // scan_en is held low, since scan shift loads any state into both lanes.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Outputs
  always_comb begin
    if (started) begin
      assert (release_word == revision_word);
      assert (release_ending == revision_ending);
      assert (release_ready == revision_ready);
    end
  end

  // Sample 36 of a beam has reached the lanes since reset
  logic first_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sent <= 1'b0;
    end
    else if (lane_advance && beat_valid && beat_sample == 12'd36) begin
      first_sent <= 1'b1;
    end
  end

  // Input stage against the lanes' fill count
  // A beat's sample number never exceeds the advances since reset, so a
  // tested cell enters only with a full window, and a tested cell after the
  // first of its beam only once the first has gone ahead.
  logic [5:0]  fill_count;
  logic [11:0] next_sample;
  logic [12:0] advances_ahead;

  assign fill_count = u_release.fill_count;
  assign next_sample = u_input.next_sample;
  assign advances_ahead = 13'(fill_count) + 13'(lane_advance);

  always_comb begin
    if (started) begin
      assert (fill_count <= 6'd37);
      assert (!beat_valid || lane_advance);
      if (fill_count < 6'd37) begin
        assert (13'(next_sample) <= advances_ahead);
        assert (!beat_valid || beat_sample <= 12'(fill_count));
      end
      if (next_sample >= 12'd37) begin
        assert (first_sent || (beat_valid && beat_sample == 12'd36));
      end
      if (beat_valid && beat_sample >= 12'd37) begin
        assert (first_sent);
      end
    end
  end

  // Registers with a reset
  always_comb begin
    if (started) begin
      assert (u_release.fill_count == u_revision.fill_count);
      assert (u_release.sum_lead == u_revision.sum_lead);
      assert (u_release.sum_lag == u_revision.sum_lag);
      assert (u_release.tested_0 == u_revision.tested_0);
      assert (u_release.tested_1 == u_revision.tested_1);
      assert (u_release.tested_2 == u_revision.tested_2);
      assert (u_release.tested_3 == u_revision.tested_3);
      assert (u_release.first_0 == u_revision.first_0);
      assert (u_release.first_1 == u_revision.first_1);
      assert (u_release.first_2 == u_revision.first_2);
      assert (u_release.first_3 == u_revision.first_3);
      assert (u_release.first_4 == u_revision.first_4);
      assert (u_release.first_5 == u_revision.first_5);
      assert (u_release.last_0 == u_revision.last_0);
      assert (u_release.last_1 == u_revision.last_1);
      assert (u_release.last_2 == u_revision.last_2);
      assert (u_release.last_3 == u_revision.last_3);
      assert (u_release.last_4 == u_revision.last_4);
      assert (u_release.last_5 == u_revision.last_5);
      assert (u_release.in_run == u_revision.in_run);
      assert (u_release.peak_4 == u_revision.peak_4);
      assert (u_release.peak_5 == u_revision.peak_5);
      assert (u_release.first_return == u_revision.first_return);
      assert (u_release.list_ready == u_revision.list_ready);
      assert (u_revision.line_index != '0);
      assert ((u_revision.line_index & (u_revision.line_index - 1'b1)) == '0);
    end
  end

  // Window cells against the lines, once the fill count has passed them
  // With the index at p, the entry e was last written k + 1 advances ago,
  // k = (p - e - 1) mod 15, so it holds the release's cell k (leading line)
  // or cell 21 + k (lagging line).
  for (genvar p = 0; p < LineLength; p++) begin : g_index
    for (genvar e = 0; e < LineLength; e++) begin : g_entry
      localparam int Age = (p - e - 1 + LineLength) % LineLength;

      always_comb begin
        if (started && u_revision.line_index[p]) begin
          if (fill_count > 6'(Age)) begin
            assert (u_revision.lead_line[e] == u_release.window[Age]);
          end
          if (fill_count > 6'(21 + Age)) begin
            assert (u_revision.lag_line[e] == u_release.window[21 + Age]);
          end
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      if (fill_count > 6'd15) begin
        assert (u_revision.lead_out == u_release.window[15]);
      end
      for (int i = 16; i <= 20; i++) begin
        if (fill_count > 6'(i)) begin
          assert (u_revision.middle[i] == u_release.window[i]);
        end
      end
      if (fill_count > 6'd36) begin
        assert (u_revision.lag_out == u_release.window[36]);
      end
    end
  end

  // Pipeline registers without reset
  // Each is compared only where the lane reads it: the sums' stages once
  // the lane has advanced since reset, the cells under their tested flags,
  // the best of a run inside the run, peaks under their flags, list
  // entries when valid. The cell's range holds once the first tested cell
  // of a beam has reached the run rule.
  logic range_equal;

  assign range_equal = u_release.cell_range == u_revision.cell_range;

  always_comb begin
    if (started) begin
      if (fill_count >= 6'd1) begin
        assert (u_release.greater_sum == u_revision.greater_sum);
      end
      if (fill_count >= 6'd2) begin
        assert (u_release.threshold_low_part == u_revision.threshold_low_part);
        assert (u_release.threshold_high_part == u_revision.threshold_high_part);
      end
      if (fill_count >= 6'd3) begin
        assert (u_release.threshold == u_revision.threshold);
      end

      if (u_release.tested_0 || u_release.tested_1 || u_release.tested_2 || u_release.tested_3) begin
        assert (fill_count == 6'd37);
      end
      if (u_release.tested_1) begin
        assert (u_release.cell_1 == u_revision.cell_1);
      end
      if (u_release.tested_2) begin
        assert (u_release.cell_2 == u_revision.cell_2);
      end
      if (u_release.tested_3) begin
        assert (u_release.cell_3 == u_revision.cell_3);
      end

      if (first_sent) begin
        assert (range_equal || u_release.tested_0 || u_release.tested_1 || u_release.tested_2
                || u_release.tested_3);
      end
      if (u_release.tested_0 && !u_release.first_0) begin
        assert (range_equal || u_release.tested_1 || u_release.tested_2 || u_release.tested_3);
      end
      if (u_release.tested_1 && !u_release.first_1) begin
        assert (range_equal || u_release.tested_2 || u_release.tested_3);
      end
      if (u_release.tested_2 && !u_release.first_2) begin
        assert (range_equal || u_release.tested_3);
      end
      if (u_release.tested_3 && !u_release.first_3) begin
        assert (range_equal);
      end

      if (u_release.in_run) begin
        assert (u_release.best_sample == u_revision.best_sample);
        assert (u_release.best_range == u_revision.best_range);
      end
      if (u_release.peak_4) begin
        assert (u_release.peak_sample_4 == u_revision.peak_sample_4);
        assert (u_release.peak_range_4 == u_revision.peak_range_4);
      end
      if (u_release.peak_5) begin
        assert (u_release.peak_amplitude_5 == u_revision.peak_amplitude_5);
        assert (u_release.peak_range_5 == u_revision.peak_range_5);
      end
    end
  end

  for (genvar i = 0; i < K; i++) begin : g_list
    always_comb begin
      if (started && u_release.entry_valid[i]) begin
        assert (u_release.entry_amplitude[i] == u_revision.entry_amplitude[i]);
        assert (u_release.entry_range[i] == u_revision.entry_range[i]);
        if (i > 0) begin
          assert (u_release.entry_valid[i - 1]);
        end
      end
    end
  end

endmodule
