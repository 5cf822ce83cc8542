// The centre's list is read from the window's left column, where it lies
// while the match bits are counted, and is carried through three stages:
// the gate test against the seabed word, the choice of bottom and obstacles,
// and the seabed update with the record. A beam with confidence zero has no prior
// estimate, so its gate is open and a bottom loads the estimate directly.
module bottom_picker #(
  parameter int K = 6
) (
  input  logic            clk,
  input  logic [K*21-1:0] centre_list,
  input  logic            first_return,
  input  logic [23:0]     seabed_word,
  input  logic [K-1:0]    voted,
  input  logic [9:0]      record_beam,
  input  logic [11:0]     gate,
  input  logic [2:0]      gain_shift,
  input  logic [7:0]      rise,
  input  logic [7:0]      decay,
  output logic [124:0]    record
);

  // Centre list
  logic [K-1:0] valid [3:4];
  logic [11:0]  range [3:5][K];
  logic         flag [3:6];

  always_comb begin
    for (int entry = 0; entry < K; entry++) begin
      valid[3][entry] = centre_list[21*entry + 20];
      range[3][entry] = centre_list[21*entry +: 12];
    end
  end

  always_ff @(posedge clk) begin
    valid[4] <= valid[3];
    range[4] <= range[3];
    range[5] <= range[4];
    flag[3] <= first_return;
    flag[4] <= flag[3];
    flag[5] <= flag[4];
    flag[6] <= flag[5];
  end

  // Gate test
  logic [15:0]  estimate [4:5];
  logic [7:0]   confidence [4:5];
  logic [11:0]  estimate_whole;
  logic         prior;
  logic [K-1:0] in_gate;
  logic [K-1:0] below_gate;

  assign estimate_whole = seabed_word[15:4];
  assign prior = seabed_word[23:16] != 8'd0;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < K; entry++) begin
      in_gate[entry] <= !prior || (13'(range[3][entry]) + 13'(gate) >= 13'(estimate_whole) && 13'(range[3][entry]) <= 13'(estimate_whole) + 13'(gate));
      below_gate[entry] <= prior && 13'(range[3][entry]) + 13'(gate) < 13'(estimate_whole);
    end
    estimate[4] <= seabed_word[15:0];
    confidence[4] <= seabed_word[23:16];
    estimate[5] <= estimate[4];
    confidence[5] <= confidence[4];
  end

  // Bottom and obstacles
  logic [K-1:0] consistent;
  logic [K-1:0] candidate;
  logic [K-1:0] bottom;
  logic [11:0]  bottom_range_next;
  logic [2:0]   class_next [K];
  logic [2:0]   peak_class [K];
  logic         found;
  logic [11:0]  bottom_range;

  assign consistent = valid[4] & voted;
  assign candidate = consistent & in_gate;
  assign bottom = candidate & ~(candidate - K'(1));

  always_comb begin
    bottom_range_next = '0;
    for (int entry = 0; entry < K; entry++) begin
      if (bottom[entry]) begin
        bottom_range_next = bottom_range_next | range[4][entry];
      end
      if (!valid[4][entry]) begin
        class_next[entry] = 3'd0;
      end else if (!consistent[entry]) begin
        class_next[entry] = 3'd1;
      end else if (bottom[entry]) begin
        class_next[entry] = 3'd4;
      end else if (below_gate[entry]) begin
        class_next[entry] = 3'd3;
      end else begin
        class_next[entry] = 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    peak_class <= class_next;
    found <= |candidate;
    bottom_range <= bottom_range_next;
  end

  // Seabed update
  logic [15:0] target;
  logic signed [16:0] difference;
  logic [15:0]        step;
  logic [8:0]  raised;
  logic [15:0] estimate_next;
  logic [7:0]  confidence_next;

  assign target = {bottom_range, 4'd0};
  assign difference = {1'b0, target} - {1'b0, estimate[5]};
  assign step = 16'(difference >>> gain_shift);
  assign raised = 9'(confidence[5]) + 9'(rise);

  always_comb begin
    if (!found) begin
      estimate_next = estimate[5];
      if (confidence[5] > decay) begin
        confidence_next = confidence[5] - decay;
      end else begin
        confidence_next = '0;
      end
    end else if (confidence[5] == 8'd0) begin
      estimate_next = target;
      confidence_next = rise;
    end else begin
      estimate_next = estimate[5] + step;
      if (raised[8]) begin
        confidence_next = '1;
      end else begin
        confidence_next = raised[7:0];
      end
    end
  end

  // Record
  logic [14:0] record_entry [K];
  logic [15:0] record_estimate;
  logic [7:0]  record_confidence;
  logic [9:0]  record_index;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < K; entry++) begin
      record_entry[entry] <= {peak_class[entry], range[5][entry]};
    end
    record_estimate <= estimate_next;
    record_confidence <= confidence_next;
    record_index <= record_beam;
  end

  always_comb begin
    record = '0;
    for (int entry = 0; entry < K; entry++) begin
      record[15*entry +: 15] = record_entry[entry];
    end
    record[105:90] = record_estimate;
    record[113:106] = record_confidence;
    record[123:114] = record_index;
    record[124] = flag[6];
  end

endmodule
