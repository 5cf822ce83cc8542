// One CFAR lane. Samples shift through a 37-cell window whose lagging and
// leading sums are kept by add and subtract, the cell under test is compared
// with the threshold of the greater sum, and runs above the threshold give
// peaks that enter the beam's K-best list. The pipeline behind the window is
// five stages (greater sum, product, run rule, log amplitude, list) and moves
// only on advance, so the list of a beam is complete five advances after its
// last sample entered the window.
module cfar_lane #(
  parameter int K = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         advance,
  input  logic         beat_valid,
  input  logic [15:0]  sample,
  input  logic [11:0]  sample_index,

  input  logic [12:0]  beam_length,
  input  logic [7:0]   factor,
  input  logic [15:0]  hysteresis,

  output logic [127:0] list_word,
  output logic         list_ready
);

  localparam int WindowLength = 37;
  localparam int CellOffset = 18;
  localparam int FirstTested = 36;

  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Window
  logic [15:0] window [WindowLength];

  always_ff @(posedge lane_clk) begin
    window[0] <= sample;
    for (int i = 1; i < WindowLength; i++) begin
      window[i] <= window[i - 1];
    end
  end

  // The window has no reset. Until the samples from before a reset have
  // shifted out, the sums leave those cells out.
  logic [5:0] fill_count;
  logic       lead_leaving_known;
  logic       lag_entering_known;
  logic       lag_leaving_known;

  assign lead_leaving_known = fill_count >= 6'd16;
  assign lag_entering_known = fill_count >= 6'd21;
  assign lag_leaving_known = fill_count >= 6'(WindowLength);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end
    else if (!lag_leaving_known) begin
      fill_count <= fill_count + 6'd1;
    end
  end

  // Sums
  logic [19:0] sum_lead;
  logic [19:0] sum_lag;
  logic [15:0] lead_leaving;
  logic [15:0] lag_entering;
  logic [15:0] lag_leaving;

  assign lead_leaving = lead_leaving_known ? window[15] : '0;
  assign lag_entering = lag_entering_known ? window[20] : '0;
  assign lag_leaving = lag_leaving_known ? window[36] : '0;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_lead <= '0;
      sum_lag <= '0;
    end
    else begin
      sum_lead <= sum_lead + 20'(sample) - 20'(lead_leaving);
      sum_lag <= sum_lag + 20'(lag_entering) - 20'(lag_leaving);
    end
  end

  // Cell flags, taken as the sample enters
  logic tested_0;
  logic first_0;
  logic last_0;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tested_0 <= 1'b0;
      first_0 <= 1'b0;
      last_0 <= 1'b0;
    end
    else begin
      tested_0 <= beat_valid && (sample_index >= 12'(FirstTested));
      first_0 <= beat_valid && (sample_index == 12'(FirstTested));
      last_0 <= beat_valid && ({1'b0, sample_index} == beam_length - 13'd1);
    end
  end

  // Greater sum
  logic [19:0] greater_sum;
  logic [15:0] cell_1;
  logic        tested_1;
  logic        first_1;
  logic        last_1;

  always_ff @(posedge lane_clk) begin
    greater_sum <= (sum_lag > sum_lead) ? sum_lag : sum_lead;
    cell_1 <= window[CellOffset];
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tested_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end
    else begin
      tested_1 <= tested_0;
      first_1 <= first_0;
      last_1 <= last_0;
    end
  end

  // Threshold
  logic [27:0] product;
  logic [19:0] threshold;
  logic [15:0] cell_2;
  logic        tested_2;
  logic        first_2;
  logic        last_2;

  assign product = greater_sum * 28'(factor);

  always_ff @(posedge lane_clk) begin
    threshold <= 20'(product >> 8);
    cell_2 <= cell_1;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tested_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
    end
    else begin
      tested_2 <= tested_1;
      first_2 <= first_1;
      last_2 <= last_1;
    end
  end

  // Run rule
  logic        above;
  logic        low;
  logic [20:0] cell_with_hysteresis;
  logic        in_run;
  logic [15:0] best_sample;
  logic [11:0] best_range;
  logic [11:0] cell_range;
  logic [11:0] range_now;

  assign cell_with_hysteresis = 21'(cell_2) + 21'(hysteresis);
  assign above = 20'(cell_2) > threshold;
  assign low = cell_with_hysteresis < 21'(threshold);
  assign range_now = first_2 ? 12'(CellOffset) : cell_range + 12'd1;

  logic        run_open;
  logic        run_start;
  logic        run_end;
  logic        new_best;
  logic        run_after;
  logic [15:0] best_sample_after;
  logic [11:0] best_range_after;

  assign run_open = in_run && !first_2;
  assign run_start = !run_open && above;
  assign run_end = run_open && low;
  assign new_best = run_start || (run_open && !low && (cell_2 > best_sample));
  assign run_after = run_start || (run_open && !low);
  assign best_sample_after = new_best ? cell_2 : best_sample;
  assign best_range_after = new_best ? range_now : best_range;

  logic        peak_3;
  logic [15:0] peak_sample_3;
  logic [11:0] peak_range_3;
  logic        first_3;
  logic        last_3;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run <= 1'b0;
      peak_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
    end
    else begin
      if (tested_2) begin
        in_run <= run_after && !last_2;
      end
      peak_3 <= tested_2 && (run_end || (last_2 && run_after));
      first_3 <= first_2;
      last_3 <= last_2;
    end
  end

  // A run that ends on a low cell never includes that cell, so the best
  // before the cell is emitted then, and the updated best at the beam's end.
  always_ff @(posedge lane_clk) begin
    if (tested_2) begin
      cell_range <= range_now;
      best_sample <= best_sample_after;
      best_range <= best_range_after;
      peak_sample_3 <= run_end ? best_sample : best_sample_after;
      peak_range_3 <= run_end ? best_range : best_range_after;
    end
  end

  // Log amplitude
  logic [3:0]  exponent;
  logic [15:0] normalized;
  logic        peak_4;
  logic [7:0]  peak_amplitude_4;
  logic [11:0] peak_range_4;
  logic        first_4;
  logic        last_4;

  always_comb begin
    exponent = '0;
    for (int i = 1; i < 16; i++) begin
      if (peak_sample_3[i]) begin
        exponent = 4'(i);
      end
    end
  end

  assign normalized = peak_sample_3 << (4'd15 - exponent);

  always_ff @(posedge lane_clk) begin
    peak_amplitude_4 <= {exponent, 4'(normalized >> 11)};
    peak_range_4 <= peak_range_3;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_4 <= 1'b0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
    end
    else begin
      peak_4 <= peak_3;
      first_4 <= first_3;
      last_4 <= last_3;
    end
  end

  // Peak list
  logic       entry_valid [K];
  logic [7:0] entry_amplitude [K];
  logic [11:0] entry_range [K];
  logic       first_return;

  // Entry i is weaker than entry j when its amplitude is smaller, or equal
  // with the larger range, which is the larger index.
  logic [K-1:0] weakest;
  logic [K-1:0] beaten;
  logic         full;
  logic         replace;

  always_comb begin
    for (int i = 0; i < K; i++) begin
      weakest[i] = 1'b1;
      for (int j = 0; j < K; j++) begin
        if (j < i) begin
          weakest[i] &= entry_amplitude[i] <= entry_amplitude[j];
        end
        else if (j > i) begin
          weakest[i] &= entry_amplitude[i] < entry_amplitude[j];
        end
      end
      beaten[i] = peak_amplitude_4 > entry_amplitude[i];
    end
  end

  assign full = entry_valid[K - 1];
  assign replace = peak_4 && full && ((weakest & beaten) != '0);

  logic [K-1:0] append_at;
  logic [K-1:0] move_down;

  always_comb begin
    for (int i = 0; i < K; i++) begin
      if (i == 0) begin
        append_at[i] = peak_4 && !entry_valid[0];
        move_down[i] = replace && weakest[0];
      end
      else begin
        append_at[i] = peak_4 && entry_valid[i - 1] && !entry_valid[i];
        move_down[i] = move_down[i - 1] || (replace && weakest[i]);
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < K; i++) begin
        entry_valid[i] <= 1'b0;
      end
      first_return <= 1'b0;
    end
    else if (first_4) begin
      for (int i = 0; i < K; i++) begin
        entry_valid[i] <= 1'b0;
      end
      first_return <= 1'b0;
    end
    else begin
      for (int i = 0; i < K; i++) begin
        if (append_at[i]) begin
          entry_valid[i] <= 1'b1;
        end
      end
      if (append_at[0]) begin
        first_return <= 1'b1;
      end
      else if (move_down[0]) begin
        first_return <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < K - 1; i++) begin
      if (move_down[i]) begin
        entry_amplitude[i] <= entry_amplitude[i + 1];
        entry_range[i] <= entry_range[i + 1];
      end
      else if (append_at[i]) begin
        entry_amplitude[i] <= peak_amplitude_4;
        entry_range[i] <= peak_range_4;
      end
    end
    if (append_at[K - 1] || move_down[K - 1]) begin
      entry_amplitude[K - 1] <= peak_amplitude_4;
      entry_range[K - 1] <= peak_range_4;
    end
  end

  // List word
  always_comb begin
    list_word = '0;
    for (int i = 0; i < K; i++) begin
      if (entry_valid[i]) begin
        list_word[21 * i +: 21] = {1'b1, entry_amplitude[i], entry_range[i]};
      end
    end
    list_word[126] = first_return;
  end

  // The lane clock stops between advances. The pulse is timed on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_ready <= 1'b0;
    end
    else begin
      list_ready <= advance && last_4;
    end
  end

endmodule
