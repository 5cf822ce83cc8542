// One lane alone under the block's name, which the synthesis script takes as its top
module bottom_tracker (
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
  output logic         list_ending,
  output logic         list_ready
);

  cfar_lane #(
    .K (6)
  ) u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .beat_valid   (beat_valid),
    .sample       (sample),
    .sample_index (sample_index),
    .beam_length  (beam_length),
    .factor       (factor),
    .hysteresis   (hysteresis),
    .list_word    (list_word),
    .list_ending  (list_ending),
    .list_ready   (list_ready)
  );

endmodule
