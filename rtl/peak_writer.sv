// Peak-list writes of a group: lanes 0 to 3 in the list_ready cycle, lanes 4 to 7 in the next
module peak_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_beam_last,
  input  logic [6:0]   beat_group,

  input  logic         list_ready,
  input  logic [127:0] list_word [8],

  output logic [3:0]   bank_write,
  output logic [7:0]   bank_write_addr [4],
  output logic [127:0] bank_write_data [4],
  output logic         lists_done
);

  // Group whose beams just ended
  logic       group_load;
  logic       group_clk;
  logic [6:0] group;

  assign group_load = beat_valid && beat_beam_last;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end
    else begin
      group <= beat_group;
    end
  end

  // Second write cycle
  logic upper_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_half <= 1'b0;
      lists_done <= 1'b0;
    end
    else begin
      upper_half <= list_ready;
      lists_done <= upper_half && (group == 7'd127);
    end
  end

  // Lane l of group g is row 8 * (g % 4) + l, at address (row / 4) * 32 + g / 4
  assign bank_write = {4{list_ready || upper_half}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_write_addr[bank] = {group[1:0], upper_half, group[6:2]};
    assign bank_write_data[bank] = upper_half ? list_word[bank + 4] : list_word[bank];
  end

endmodule
