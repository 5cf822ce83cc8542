// Scan shift through all sixteen chains of a netlist at once
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = 16;
  localparam real ShiftPeriod = 40.0;

  // Clocks
  // Both domains shift at the same period and phase. Inputs change and outputs
  // are sampled at the falling edge, half a period away from the shift edge.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #(ShiftPeriod / 2.0);
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  // Design under test, every functional input held low
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  bottom_tracker dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
    .bf_tdata     (128'b0),
    .bf_tvalid    (1'b0),
    .bf_tlast     (1'b0),
    .bf_tready    (),
    .rec_tdata    (),
    .rec_tvalid   (),
    .rec_tlast    (),
    .rec_tready   (1'b0),
    .ahb_sel      (1'b0),
    .ahb_addr     (8'b0),
    .ahb_trans    (2'b0),
    .ahb_write    (1'b0),
    .ahb_size     (3'b0),
    .ahb_wdata    (32'b0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (),
    .ahb_readyout (),
    .ahb_resp     (),
    .irq          (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chain lengths and inversions from the netlist trace
  int length [Chains];
  bit invert [Chains];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "no inversion for chain %0d", chain);
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Patterns
  // Each chain gets its own random bits, so that two chains of equal length
  // with swapped outputs cannot pass. The pattern is twice the longest chain,
  // so every flop of every chain is read out full at least once.
  logic [63:0] random_state [Chains];
  bit pattern [Chains][$];

  function automatic bit next_bit(int chain);
    random_state[chain] = random_state[chain] ^ (random_state[chain] << 13);
    random_state[chain] = random_state[chain] ^ (random_state[chain] >> 7);
    random_state[chain] = random_state[chain] ^ (random_state[chain] << 17);
    return random_state[chain][40];
  endfunction

  // Shift and compare
  int checked [Chains];
  int wrong [Chains];
  int total_wrong = 0;

  initial begin
    int seed;
    int cycles;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #1;
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < Chains; chain++)
      random_state[chain] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(chain + 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            total_wrong++;
            if (wrong[chain] <= 3)
              $display("chain %0d: scan_out is %b at shift %0d, expected %b (bit %0d of the pattern)",
                       chain, scan_out[chain], cycle, expected, cycle - length[chain]);
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < Chains; chain++)
      $display("chain %0d: length %0d, inverted %0d, %0d bits checked, %0d wrong",
               chain, length[chain], invert[chain], checked[chain], wrong[chain]);
    if (total_wrong > 0) begin
      $error("%0d wrong bits at the scan outputs", total_wrong);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
