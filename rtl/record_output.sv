// Records leave through an output register backed by a two-entry skid
// buffer. The stall is registered from the skid count of the cycle before,
// so rec_tready reaches only this stage's control and the pipeline stops one
// cycle late, which the second skid entry absorbs.
module record_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [124:0] record,
  output logic         stall,
  output logic [127:0] rec_tdata,
  output logic         rec_tvalid,
  output logic         rec_tlast,
  input  logic         rec_tready,
  output logic         vote_done
);

  localparam logic [9:0] LAST_BEAM = 10'd1023;

  // Handshake
  logic       pop;
  logic       output_free;
  logic [1:0] skid_count;

  assign pop = rec_tvalid & rec_tready;
  assign output_free = ~rec_tvalid | rec_tready;

  // Data clock
  logic data_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Output register
  logic [124:0] skid [2];
  logic [124:0] next_output;
  logic [124:0] output_data;

  assign next_output = skid_count != 2'd0 ? skid[0] : record;

  always_ff @(posedge data_clk) begin
    if (output_free) begin
      output_data <= next_output;
    end
  end

  assign rec_tdata = {3'd0, output_data};

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tlast <= 1'b0;
    end else if (output_free) begin
      rec_tlast <= next_output[123:114] == LAST_BEAM;
    end
  end

  // Skid buffer
  // A push never meets a full skid buffer, since the stall of the cycle
  // before already covers a second push.
  always_ff @(posedge data_clk) begin
    if (output_free) begin
      if (skid_count == 2'd2) begin
        skid[0] <= skid[1];
      end else if (push) begin
        skid[0] <= record;
      end
    end else if (push) begin
      if (skid_count == 2'd0) begin
        skid[0] <= record;
      end else begin
        skid[1] <= record;
      end
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid <= 1'b0;
      skid_count <= '0;
      stall <= 1'b0;
      vote_done <= 1'b0;
    end else begin
      if (output_free) begin
        rec_tvalid <= skid_count != 2'd0 || push;
        if (skid_count != 2'd0 && !push) begin
          skid_count <= skid_count - 2'd1;
        end
      end else if (push) begin
        skid_count <= skid_count + 2'd1;
      end
      stall <= skid_count != 2'd0;
      vote_done <= pop && rec_tlast;
    end
  end

  // Skid check
  logic in_reset;

  assign in_reset = ~rst_n;

  a_no_overflow: assert property (@(posedge clk) disable iff (in_reset) !(push && skid_count == 2'd2));

endmodule
