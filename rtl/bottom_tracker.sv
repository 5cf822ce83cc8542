// Bottom and obstacle tracker: eight CFAR lanes fill the peak-list banks
// during a ping's detection, then the vote walks the 32 x 32 grid one beam
// per cycle, updates the seabed memory and sends one record per beam.
// The host bus and its settings live on hclk.
module bottom_tracker
  import tracker_pkg::*;
#(
  parameter int K = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [127:0] bf_tdata,
  input  logic         bf_tvalid,
  input  logic         bf_tlast,
  output logic         bf_tready,

  output logic [127:0] rec_tdata,
  output logic         rec_tvalid,
  output logic         rec_tlast,
  input  logic         rec_tready,

  input  logic         ahb_sel,
  input  logic [7:0]   ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // Settings and events
  settings_t active_settings;
  logic      ping_start;
  logic      clear_start;
  logic      framing_error;
  logic      vote_done;

  settings_t settings_copy;
  logic      clear_copy;
  logic      apply;
  logic      settings_busy;
  logic      ping_done_set;
  logic      framing_error_set;

  host_registers u_host (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_rdata         (ahb_rdata),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .irq               (irq),
    .settings_copy     (settings_copy),
    .clear_copy        (clear_copy),
    .apply             (apply),
    .settings_busy     (settings_busy),
    .ping_done_set     (ping_done_set),
    .framing_error_set (framing_error_set)
  );

  settings_crossing u_settings (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .settings_copy   (settings_copy),
    .clear_copy      (clear_copy),
    .apply           (apply),
    .settings_busy   (settings_busy),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ping_start      (ping_start),
    .active_settings (active_settings),
    .clear_start     (clear_start)
  );

  event_crossing u_events (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ping_done         (vote_done),
    .framing_error     (framing_error),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ping_done_set     (ping_done_set),
    .framing_error_set (framing_error_set)
  );

  // Detection
  logic         lane_advance;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [11:0]  beat_sample;
  logic         beat_beam_last;
  logic [6:0]   beat_group;

  stream_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bf_tdata       (bf_tdata),
    .bf_tvalid      (bf_tvalid),
    .bf_tlast       (bf_tlast),
    .bf_tready      (bf_tready),
    .beam_length    (active_settings.beam_length),
    .vote_done      (vote_done),
    .ping_start     (ping_start),
    .framing_error  (framing_error),
    .lane_advance   (lane_advance),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sample    (beat_sample),
    .beat_beam_last (beat_beam_last),
    .beat_group     (beat_group)
  );

  logic [127:0] list_word [8];
  logic [7:0]   list_ready;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    cfar_lane #(
      .K (K)
    ) u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .advance      (lane_advance),
      .beat_valid   (beat_valid),
      .sample       (beat_data[16*lane +: 16]),
      .sample_index (beat_sample),
      .beam_length  (active_settings.beam_length),
      .factor       (active_settings.factor),
      .hysteresis   (active_settings.hysteresis),
      .list_word    (list_word[lane]),
      .list_ready   (list_ready[lane])
    );
  end

  logic [3:0]   bank_write;
  logic [7:0]   bank_write_addr [4];
  logic [127:0] bank_write_data [4];
  logic         lists_done;

  peak_writer u_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_beam_last  (beat_beam_last),
    .beat_group      (beat_group),
    .list_ready      (list_ready[0]),
    .list_word       (list_word),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .lists_done      (lists_done)
  );

  // Vote
  logic         pipe_clk;
  logic         pipe_enable;
  logic         sweep_busy;
  logic         stall;
  logic [3:0]   bank_read;
  logic [3:0]   bank_capture;
  logic [7:0]   bank_read_addr [4];
  logic [127:0] bank_data [4];
  logic [1:0]   rotation;
  logic         seabed_read;
  logic [9:0]   seabed_read_beam;
  logic [9:0]   centre_beam;
  logic [1:0]   seabed_select;
  logic [9:0]   record_beam;
  logic         record_push;
  logic         column_read;
  logic [9:0]   column_beam;

  vote_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lists_done       (lists_done),
    .sweep_busy       (sweep_busy),
    .stall            (stall),
    .pipe_clk         (pipe_clk),
    .pipe_enable      (pipe_enable),
    .bank_read        (bank_read),
    .bank_capture     (bank_capture),
    .bank_read_addr   (bank_read_addr),
    .rotation         (rotation),
    .seabed_read      (seabed_read),
    .seabed_read_beam (seabed_read_beam),
    .centre_beam      (centre_beam),
    .seabed_select    (seabed_select),
    .record_beam      (record_beam),
    .record_push      (record_push),
    .column_read      (column_read),
    .column_beam      (column_beam)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    peak_bank u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .write      (bank_write[bank]),
      .write_addr (bank_write_addr[bank]),
      .write_data (bank_write_data[bank]),
      .read       (bank_read[bank]),
      .capture    (bank_capture[bank]),
      .read_addr  (bank_read_addr[bank]),
      .read_data  (bank_data[bank])
    );
  end

  logic [K*21-1:0] window [3][3];
  logic [11:0]     bound_low [K];
  logic [12:0]     bound_high [K];
  logic            first_return;

  vote_window #(
    .K (K)
  ) u_window (
    .clk          (pipe_clk),
    .bank_data    (bank_data),
    .rotation     (rotation),
    .tol_base     (active_settings.tol_base),
    .tol_slope    (active_settings.tol_slope),
    .window       (window),
    .bound_low    (bound_low),
    .bound_high   (bound_high),
    .first_return (first_return)
  );

  logic [K-1:0] voted;

  vote_counter #(
    .K (K)
  ) u_counter (
    .clk         (pipe_clk),
    .window      (window),
    .bound_low   (bound_low),
    .bound_high  (bound_high),
    .centre_beam (centre_beam),
    .vote_min    (active_settings.vote_min),
    .voted       (voted)
  );

  logic [23:0]  seabed_word;
  logic [124:0] record;

  bottom_picker #(
    .K (K)
  ) u_picker (
    .clk          (pipe_clk),
    .centre_list  (window[1][0]),
    .first_return (first_return),
    .seabed_word  (seabed_word),
    .voted        (voted),
    .record_beam  (record_beam),
    .gate         (active_settings.gate),
    .gain_shift   (active_settings.gain_shift),
    .rise         (active_settings.rise),
    .decay        (active_settings.decay),
    .record       (record)
  );

  seabed_store u_seabed (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .pipe_enable (pipe_enable),
    .read        (seabed_read),
    .read_beam   (seabed_read_beam),
    .read_select (seabed_select),
    .write       (record_push),
    .write_beam  (record[123:114]),
    .write_word  (record[113:90]),
    .read_word   (seabed_word),
    .sweep_busy  (sweep_busy)
  );

  record_output u_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (record_push),
    .record     (record),
    .stall      (stall),
    .rec_tdata  (rec_tdata),
    .rec_tvalid (rec_tvalid),
    .rec_tlast  (rec_tlast),
    .rec_tready (rec_tready),
    .vote_done  (vote_done)
  );

  // Vote latency
  // A record is accepted eight cycles after the read of its right-hand
  // column whenever rec_tready is high from the cycle before the read to the
  // acceptance. The bound in the specification's limits is ten.
  logic core_in_reset;

  assign core_in_reset = ~core_rst_n;

  a_vote_latency: assert property (@(posedge clk) disable iff (core_in_reset)
    $past(column_read, 8) && $past(rec_tready, 9) && $past(rec_tready, 8) && $past(rec_tready, 7)
    && $past(rec_tready, 6) && $past(rec_tready, 5) && $past(rec_tready, 4) && $past(rec_tready, 3)
    && $past(rec_tready, 2) && $past(rec_tready, 1) && rec_tready
    |-> rec_tvalid && rec_tdata[123:114] == $past(column_beam, 8));

endmodule
