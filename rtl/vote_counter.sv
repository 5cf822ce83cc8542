// Each centre peak is compared with the 8 x K neighbour peaks of the window,
// and the match bits are registered. Neighbours off the grid are masked here
// from the centre's own row and azimuth. The next stage counts the matches
// of each centre peak and compares the count with the vote minimum.
module vote_counter #(
  parameter int K = 6
) (
  input  logic            clk,
  input  logic [K*21-1:0] window [3][3],
  input  logic [11:0]     bound_low [K],
  input  logic [12:0]     bound_high [K],
  input  logic [9:0]      centre_beam,
  input  logic [5:0]      vote_min,
  output logic [K-1:0]    voted
);

  localparam int NEIGHBOURS = 8;

  // Neighbours on the grid
  logic [4:0] centre_row;
  logic [4:0] centre_column;
  logic [2:0] row_on_grid;
  logic [2:0] column_on_grid;

  assign centre_row = centre_beam[9:5];
  assign centre_column = centre_beam[4:0];
  assign row_on_grid = {centre_row != 5'd31, 1'b1, centre_row != 5'd0};
  assign column_on_grid = {centre_column != 5'd31, 1'b1, centre_column != 5'd0};

  // Neighbour peaks, centre beam skipped
  logic [NEIGHBOURS*K-1:0] peak_valid;
  logic [11:0]             peak_range [NEIGHBOURS*K];

  always_comb begin
    int neighbour;
    neighbour = 0;
    for (int row = 0; row < 3; row++) begin
      for (int col = 0; col < 3; col++) begin
        if (row != 1 || col != 1) begin
          for (int entry = 0; entry < K; entry++) begin
            peak_valid[neighbour*K + entry] = window[row][col][21*entry + 20] & row_on_grid[row] & column_on_grid[col];
            peak_range[neighbour*K + entry] = window[row][col][21*entry +: 12];
          end
          neighbour++;
        end
      end
    end
  end

  // Match bits
  logic [NEIGHBOURS*K-1:0] match [K];

  for (genvar centre = 0; centre < K; centre++) begin : g_centre
    for (genvar peak = 0; peak < NEIGHBOURS*K; peak++) begin : g_peak
      always_ff @(posedge clk) begin
        match[centre][peak] <= peak_valid[peak] && peak_range[peak] >= bound_low[centre] && 13'(peak_range[peak]) <= bound_high[centre];
      end
    end
  end

  // Counts
  for (genvar centre = 0; centre < K; centre++) begin : g_count
    logic [2:0] neighbour_count [NEIGHBOURS];
    logic [5:0] count;

    always_comb begin
      for (int neighbour = 0; neighbour < NEIGHBOURS; neighbour++) begin
        neighbour_count[neighbour] = '0;
        for (int entry = 0; entry < K; entry++) begin
          neighbour_count[neighbour] += 3'(match[centre][neighbour*K + entry]);
        end
      end
    end

    assign count = ((6'(neighbour_count[0]) + 6'(neighbour_count[1])) + (6'(neighbour_count[2]) + 6'(neighbour_count[3])))
                 + ((6'(neighbour_count[4]) + 6'(neighbour_count[5])) + (6'(neighbour_count[6]) + 6'(neighbour_count[7])));

    always_ff @(posedge clk) begin
      voted[centre] <= count >= vote_min;
    end
  end

endmodule
