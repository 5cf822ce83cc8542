// Reference model of the tracker's detection and vote, bit-exact to the specification

package tracker_model;

  typedef struct {
    int unsigned beam_length;
    int unsigned factor;
    int unsigned hysteresis;
    int unsigned tol_base;
    int unsigned tol_slope;
    int unsigned vote_min;
    int unsigned gate;
    int unsigned gain_shift;
    int unsigned rise;
    int unsigned decay;
  } model_settings_t;

  localparam int Rows = 32;
  localparam int Columns = 32;
  localparam int Beams = Rows * Columns;
  localparam int MaxEntries = 6;

  localparam int ClassNone = 0;
  localparam int ClassPeak = 1;
  localparam int ClassConsistent = 2;
  localparam int ClassObstacle = 3;
  localparam int ClassBottom = 4;

  function automatic logic [7:0] log_amplitude(logic [15:0] v);
    int exponent;
    logic [3:0] mantissa;

    if (v == 16'd0)
      return 8'h00;

    exponent = 15;
    while (v[exponent] == 1'b0)
      exponent--;

    if (exponent >= 4)
      mantissa = 4'(v >> (exponent - 4));
    else
      mantissa = 4'(v << (4 - exponent));

    return {4'(exponent), mantissa};
  endfunction

  // Peak-list word fields
  function automatic bit entry_valid(logic [127:0] word, int i);
    return word[21 * i + 20];
  endfunction

  function automatic int unsigned entry_range(logic [127:0] word, int i);
    return 32'(word[21 * i +: 12]);
  endfunction

  class tracker_ref #(int K = 6);

    typedef struct {
      int unsigned range;
      int unsigned amplitude;
    } peak_t;

    logic [15:0]  estimate   [Beams];
    logic [7:0]   confidence [Beams];
    logic [127:0] lists      [Beams];
    logic [127:0] records    [Beams];

    function new();
      if (K < 3 || K > MaxEntries)
        $error("tracker_ref: K = %0d is outside 3 to 6", K);
      clear_seabed();
      foreach (lists[beam]) begin
        lists[beam] = '0;
        records[beam] = '0;
      end
    endfunction

    function void clear_seabed();
      foreach (estimate[beam]) begin
        estimate[beam] = '0;
        confidence[beam] = '0;
      end
    endfunction

    // Detection

    function logic [127:0] detect_beam(model_settings_t cfg, logic [15:0] samples []);
      int n;
      int unsigned x [];
      int unsigned factor;
      int unsigned hysteresis;
      peak_t kept [$];
      bit first_return;
      bit in_run;
      peak_t best;

      n = cfg.beam_length;
      if (n < 64 || n > 4096) begin
        $error("tracker_ref: beam length %0d is outside 64 to 4096", n);
        return '0;
      end
      if (samples.size() < n) begin
        $error("tracker_ref: %0d samples given for a beam of %0d", samples.size(), n);
        return '0;
      end

      x = new[n];
      for (int r = 0; r < n; r++) begin
        if ($isunknown(samples[r]))
          $error("tracker_ref: sample %0d is unknown", r);
        x[r] = 32'(samples[r]);
      end

      factor = cfg.factor & 'hFF;
      hysteresis = cfg.hysteresis & 'hFFFF;
      first_return = 0;
      in_run = 0;
      best = '{range: 0, amplitude: 0};

      for (int r = 18; r <= n - 19; r++) begin
        int unsigned sum_lag;
        int unsigned sum_lead;
        int unsigned threshold;
        bit above;
        bit low;

        // Window sums
        sum_lag = 0;
        for (int j = r - 18; j <= r - 3; j++)
          sum_lag += x[j];
        sum_lead = 0;
        for (int j = r + 3; j <= r + 18; j++)
          sum_lead += x[j];

        // Threshold and cell state
        threshold = ((sum_lag > sum_lead ? sum_lag : sum_lead) * factor) >> 8;
        above = x[r] > threshold;
        low = x[r] + hysteresis < threshold;

        // Run rule, steps 1 and 2
        if (!in_run) begin
          if (above) begin
            in_run = 1;
            best = '{range: r, amplitude: x[r]};
          end
        end
        else if (low) begin
          in_run = 0;
          place_peak(kept, first_return, best);
        end
        else if (x[r] > best.amplitude) begin
          best = '{range: r, amplitude: x[r]};
        end
      end

      // Run rule, step 3
      if (in_run)
        place_peak(kept, first_return, best);

      return pack_list(kept, first_return);
    endfunction

    // The peak arrives with its raw sample and is kept with its log amplitude.
    function void place_peak(ref peak_t kept [$], ref bit first_return, input peak_t peak);
      peak_t entry;
      int weakest;

      entry = '{range: peak.range, amplitude: 32'(log_amplitude(16'(peak.amplitude)))};

      if (kept.size() < K) begin
        if (kept.size() == 0)
          first_return = 1;
        kept.push_back(entry);
        return;
      end

      weakest = 0;
      for (int i = 1; i < K; i++) begin
        if (kept[i].amplitude < kept[weakest].amplitude)
          weakest = i;
        else if (kept[i].amplitude == kept[weakest].amplitude && kept[i].range > kept[weakest].range)
          weakest = i;
      end

      if (entry.amplitude > kept[weakest].amplitude) begin
        if (weakest == 0)
          first_return = 0;
        kept.delete(weakest);
        kept.push_back(entry);
      end
    endfunction

    function logic [127:0] pack_list(peak_t kept [$], bit first_return);
      logic [127:0] word;

      word = '0;
      foreach (kept[i]) begin
        word[21 * i +: 12] = 12'(kept[i].range);
        word[21 * i + 12 +: 8] = 8'(kept[i].amplitude);
        word[21 * i + 20] = 1'b1;
      end
      word[126] = first_return;
      return word;
    endfunction

    // Voting

    function void vote(model_settings_t cfg);
      foreach (lists[beam])
        if ($isunknown(lists[beam]) || $isunknown(estimate[beam]) || $isunknown(confidence[beam]))
          $error("tracker_ref: list or seabed state of beam %0d is unknown", beam);

      for (int beam = 0; beam < Beams; beam++)
        vote_beam(cfg, beam);
    endfunction

    // Number of matching neighbour peaks of entry i of the beam
    function int unsigned match_count(model_settings_t cfg, int beam, int i);
      int e;
      int a;
      int r;
      int tolerance;
      int lo;
      int hi;
      int unsigned count;

      e = beam / Columns;
      a = beam % Columns;
      r = entry_range(lists[beam], i);

      tolerance = (cfg.tol_base & 'hFF) + ((r * (cfg.tol_slope & 'hFF)) >> 8);
      lo = r - tolerance;
      if (lo < 0)
        lo = 0;
      hi = r + tolerance;
      if (hi > 8191)
        hi = 8191;

      count = 0;
      for (int de = -1; de <= 1; de++) begin
        for (int da = -1; da <= 1; da++) begin
          int row;
          int column;
          logic [127:0] neighbour;

          if (de == 0 && da == 0)
            continue;
          row = e + de;
          column = a + da;
          if (row < 0 || row >= Rows || column < 0 || column >= Columns)
            continue;

          neighbour = lists[row * Columns + column];
          for (int j = 0; j < K; j++) begin
            int q;

            if (!entry_valid(neighbour, j))
              continue;
            q = entry_range(neighbour, j);
            if (lo <= q && q <= hi)
              count++;
          end
        end
      end
      return count;
    endfunction

    function void vote_beam(model_settings_t cfg, int beam);
      logic [127:0] list;
      int unsigned peak_class [MaxEntries];
      int s;
      int c;
      int m;
      int gate;
      int bottom;
      int s_next;
      int c_next;
      logic [127:0] record;

      list = lists[beam];
      s = 32'(estimate[beam]);
      c = 32'(confidence[beam]);
      m = s >> 4;
      gate = cfg.gate & 'hFFF;

      // Classes in range order
      bottom = -1;
      for (int i = 0; i < MaxEntries; i++) begin
        int r;
        bit consistent;
        bit in_gate;
        bit below_gate;

        peak_class[i] = ClassNone;
        if (i >= K || !entry_valid(list, i))
          continue;

        r = entry_range(list, i);
        consistent = match_count(cfg, beam, i) >= (cfg.vote_min & 'h3F);
        if (c > 0) begin
          in_gate = r + gate >= m && r <= m + gate;
          below_gate = r + gate < m;
        end
        else begin
          in_gate = 1;
          below_gate = 0;
        end

        if (!consistent)
          peak_class[i] = ClassPeak;
        else if (in_gate && bottom < 0) begin
          peak_class[i] = ClassBottom;
          bottom = i;
        end
        else if (below_gate)
          peak_class[i] = ClassObstacle;
        else
          peak_class[i] = ClassConsistent;
      end

      // Seabed update
      if (bottom >= 0 && c > 0) begin
        int difference;

        difference = (int'(entry_range(list, bottom)) << 4) - s;
        s_next = s + (difference >>> (cfg.gain_shift & 7));
        c_next = c + (cfg.rise & 'hFF);
        if (c_next > 255)
          c_next = 255;
      end
      else if (bottom >= 0) begin
        s_next = entry_range(list, bottom) << 4;
        c_next = cfg.rise & 'hFF;
      end
      else begin
        s_next = s;
        c_next = c - (cfg.decay & 'hFF);
        if (c_next < 0)
          c_next = 0;
      end

      estimate[beam] = 16'(s_next);
      confidence[beam] = 8'(c_next);

      // Record
      record = '0;
      for (int i = 0; i < K; i++) begin
        if (peak_class[i] != ClassNone)
          record[15 * i +: 12] = 12'(entry_range(list, i));
        record[15 * i + 12 +: 3] = 3'(peak_class[i]);
      end
      record[105:90] = estimate[beam];
      record[113:106] = confidence[beam];
      record[123:114] = 10'(beam);
      record[124] = list[126];
      records[beam] = record;
    endfunction

  endclass

endpackage
