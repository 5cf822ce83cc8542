// Beamformer input: the input register, the beat's position in the ping,
// framing on bf_tlast and the hold of bf_tready over a ping's vote. The
// counters name the next beat to be accepted, so the outputs that describe
// the beat in the input register are plain copies taken with the beat.
// After a ping that ends by count the lanes get six extra advances to drain.
module stream_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] bf_tdata,
  input  logic         bf_tvalid,
  input  logic         bf_tlast,
  output logic         bf_tready,

  input  logic [12:0]  beam_length,
  input  logic         vote_done,

  output logic         ping_start,
  output logic         framing_error,
  output logic         lane_advance,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [11:0]  beat_sample,
  output logic         beat_beam_last,
  output logic [6:0]   beat_group
);

  localparam int DrainAdvances = 6;

  logic accept;
  logic input_clk;

  assign accept = bf_tvalid & bf_tready;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // Position of the next beat
  logic [11:0] next_sample;
  logic [6:0]  next_group;
  logic        next_beam_last;
  logic        next_ping_first;
  logic        next_ping_last;
  logic        dropping;

  assign next_ping_first = (next_sample == '0) && (next_group == '0);
  assign next_ping_last = next_beam_last && (next_group == 7'd127);

  logic [11:0] sample_step;
  logic        step_beam_last;

  assign sample_step = next_sample + 12'd1;
  assign step_beam_last = ({1'b0, sample_step} == beam_length - 13'd1);

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sample <= '0;
      next_group <= '0;
      next_beam_last <= 1'b0;
    end
    else if (!dropping) begin
      if (bf_tlast || next_ping_last) begin
        next_sample <= '0;
        next_group <= '0;
        next_beam_last <= 1'b0;
      end
      else if (next_beam_last) begin
        next_sample <= '0;
        next_group <= next_group + 7'd1;
        next_beam_last <= 1'b0;
      end
      else begin
        next_sample <= sample_step;
        next_beam_last <= step_beam_last;
      end
    end
  end

  // Input register
  always_ff @(posedge input_clk) begin
    beat_data <= bf_tdata;
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sample <= '0;
      beat_group <= '0;
      beat_beam_last <= 1'b0;
    end
    else begin
      beat_sample <= next_sample;
      beat_group <= next_group;
      beat_beam_last <= next_beam_last;
    end
  end

  // Framing and ready
  logic take_beat;
  logic count_end;
  logic vote_wait;
  logic [2:0] drain_count;

  assign take_beat = accept && !dropping;
  assign count_end = take_beat && next_ping_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_wait <= 1'b0;
      bf_tready <= 1'b0;
      dropping <= 1'b0;
      beat_valid <= 1'b0;
      ping_start <= 1'b0;
      framing_error <= 1'b0;
      lane_advance <= 1'b0;
      drain_count <= '0;
    end
    else begin
      if (count_end) begin
        vote_wait <= 1'b1;
        bf_tready <= 1'b0;
      end
      else if (vote_wait) begin
        vote_wait <= !vote_done;
        bf_tready <= vote_done;
      end
      else begin
        bf_tready <= 1'b1;
      end

      if (count_end && !bf_tlast) begin
        dropping <= 1'b1;
      end
      else if (accept && bf_tlast) begin
        dropping <= 1'b0;
      end

      beat_valid <= take_beat;
      ping_start <= take_beat && next_ping_first;
      framing_error <= take_beat && (bf_tlast != next_ping_last);

      if (count_end) begin
        drain_count <= 3'(DrainAdvances);
      end
      else if (drain_count != '0) begin
        drain_count <= drain_count - 3'd1;
      end
      lane_advance <= take_beat || (drain_count != '0);
    end
  end

endmodule
