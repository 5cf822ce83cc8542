// The window holds the peak lists of the 3 x 3 beams around the centre,
// one column per cycle. Each new column comes from the three banks that were
// read for it and is rotated into window rows by the row it was read for.
// The bounds of the centre peaks are computed while their column is still on
// the right, so they are ready with the window.
module vote_window #(
  parameter int K = 6
) (
  input  logic            clk,
  input  logic [127:0]    bank_data [4],
  input  logic [1:0]      rotation,
  input  logic [7:0]      tol_base,
  input  logic [7:0]      tol_slope,
  output logic [K*21-1:0] window [3][3],
  output logic [11:0]     bound_low [K],
  output logic [12:0]     bound_high [K],
  output logic            first_return
);

  // Column rotation
  logic [K*21-1:0] column [3];
  logic            centre_flag;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      column[row] = bank_data[2'(rotation + 2'(row) + 2'd3)][K*21-1:0];
    end
  end

  assign centre_flag = bank_data[rotation][126];

  // Window shift
  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      window[row][0] <= window[row][1];
      window[row][1] <= window[row][2];
      window[row][2] <= column[row];
    end
  end

  // First-return flag of the centre
  logic right_flag;

  always_ff @(posedge clk) begin
    right_flag <= centre_flag;
    first_return <= right_flag;
  end

  // Tolerance bounds
  // The low bound never exceeds the range, so it needs only 12 bits.
  for (genvar entry = 0; entry < K; entry++) begin : g_entry
    logic [11:0] range;
    logic [11:0] scaled;
    logic [12:0] tolerance;
    logic [13:0] high_sum;

    assign range = window[1][2][21*entry +: 12];
    assign scaled = 12'((20'(range) * 20'(tol_slope)) >> 8);
    assign tolerance = 13'(scaled) + 13'(tol_base);
    assign high_sum = 14'(range) + 14'(tolerance);

    always_ff @(posedge clk) begin
      if (13'(range) > tolerance) begin
        bound_low[entry] <= 12'(13'(range) - tolerance);
      end else begin
        bound_low[entry] <= '0;
      end
      if (high_sum[13]) begin
        bound_high[entry] <= '1;
      end else begin
        bound_high[entry] <= high_sum[12:0];
      end
    end
  end

endmodule
