// One peak-list bank: a pair of 256x64 macros and their read registers
module peak_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic         capture,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
);

  // Pair clock
  logic bank_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write | read | capture),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Macros
  logic [7:0]   addr;
  logic [127:0] macro_data;

  assign addr = write ? write_addr : read_addr;

  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_256x64 u_sram (
      .clk        (bank_clk),
      .enable     (write | read),
      .write      (write),
      .addr       (addr),
      .write_data (write_data[64*half +: 64]),
      .read_data  (macro_data[64*half +: 64])
    );
  end

  // Read registers
  // Nothing may sit between the macro outputs and these flops, because the
  // access time leaves about 0.4 ns of the cycle.
  always_ff @(posedge bank_clk) begin
    read_data <= macro_data;
  end

endmodule
