package tracker_pkg;

  typedef struct packed {
    logic [12:0] beam_length;
    logic [7:0]  factor;
    logic [15:0] hysteresis;
    logic [7:0]  tol_base;
    logic [7:0]  tol_slope;
    logic [5:0]  vote_min;
    logic [11:0] gate;
    logic [2:0]  gain_shift;
    logic [7:0]  rise;
    logic [7:0]  decay;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    beam_length: 13'd256,
    factor:      8'h30,
    hysteresis:  16'h0010,
    tol_base:    8'd4,
    tol_slope:   8'd8,
    vote_min:    6'd3,
    gate:        12'd64,
    gain_shift:  3'd2,
    rise:        8'h20,
    decay:       8'h10
  };

endpackage
