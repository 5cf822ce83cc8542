// The seabed memory is four 256x32 banks interleaved by beam. The vote reads
// a beam's word two cycles after its column read and writes it back five
// beams later, which always lands in another bank. A clear sweep writes zero
// to every word in 256 cycles and starts by itself when the reset ends.
module seabed_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_start,
  input  logic        pipe_enable,
  input  logic        read,
  input  logic [9:0]  read_beam,
  input  logic [1:0]  read_select,
  input  logic        write,
  input  logic [9:0]  write_beam,
  input  logic [23:0] write_word,
  output logic [23:0] read_word,
  output logic        sweep_busy
);

  // Store clock
  logic store_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear_start | sweep_busy | pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Clear sweep
  logic [7:0] sweep_addr;

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (clear_start) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= sweep_addr != 8'd255;
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // Banks
  logic [23:0] bank_word [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        bank_read;
    logic        bank_write;
    logic [7:0]  addr;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [7:0]  unused_read;

    assign bank_read = read && read_beam[1:0] == 2'(bank);
    assign bank_write = write && write_beam[1:0] == 2'(bank);

    always_comb begin
      if (sweep_busy) begin
        addr = sweep_addr;
      end else if (bank_write) begin
        addr = write_beam[9:2];
      end else begin
        addr = read_beam[9:2];
      end
    end

    assign write_data = sweep_busy ? 32'd0 : {8'd0, write_word};

    sram_256x32 u_sram (
      .clk        (store_clk),
      .enable     (sweep_busy | bank_read | bank_write),
      .write      (sweep_busy | bank_write),
      .addr       (addr),
      .write_data (write_data),
      .read_data  (read_data)
    );

    // Read register at the macro pins
    always_ff @(posedge store_clk) begin
      bank_word[bank] <= read_data[23:0];
    end

    assign unused_read = read_data[31:24];
  end

  assign read_word = bank_word[read_select];

  // Access checks
  logic in_reset;

  assign in_reset = ~rst_n;

  a_no_vote_in_sweep: assert property (@(posedge clk) disable iff (in_reset) !(sweep_busy && (read || write)));
  a_read_write_banks: assert property (@(posedge clk) disable iff (in_reset) !(read && write && read_beam[1:0] == write_beam[1:0]));

endmodule
