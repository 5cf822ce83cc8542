// A fixed stream for the lane proof's own model: reset for two cycles, then
// a beat on every cycle with pseudo-random samples. Run in simulation, it
// shows peaks reaching both lists and, on a faulty lane, a failed assertion.
module lane_proof_search (
  input  logic clk
);

  localparam int Cycles = 400;

  logic [9:0]  cycle = '0;
  logic [15:0] stimulus = 16'd1;
  logic        peak_seen = 1'b0;

  // Galois shift register, taps 16, 14, 13, 11
  always_ff @(posedge clk) begin
    cycle <= cycle + 10'd1;
    stimulus <= {1'b0, stimulus[15:1]} ^ (stimulus[0] ? 16'hB400 : 16'h0000);
  end

  lane_proof u_proof (
    .clk         (clk),
    .rst_n       (cycle >= 10'd2),
    .scan_en     (1'b0),
    .bf_sample   (stimulus),
    .bf_tvalid   (1'b1),
    .bf_tlast    (1'b0),
    .vote_done   (1'b0),
    .beam_length (13'd64),
    .factor      (8'h0C),
    .hysteresis  (16'd256)
  );

  // Peaks in the lists
  always_ff @(posedge clk) begin
    if (u_proof.release_word[20] && u_proof.revision_word[20]) begin
      peak_seen <= 1'b1;
    end
  end

  always_comb begin
    if (cycle == 10'(Cycles - 1)) begin
      assert (peak_seen);
    end
  end

endmodule
