// Outputs of a netlist after both resets, from an unknown start
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CorePeriod = 6.45;
  localparam real FabricPeriod = 20.0;
  localparam real ResetLength = 100.0;

  // Clocks
  // The fabric clock is offset so that its edges never meet the core clock's.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CorePeriod / 2.0) clk = ~clk;

  initial begin
    #3.71;
    forever #(FabricPeriod / 2.0) hclk = ~hclk;
  end

  // Design under test
  // Every input holds a known value from the start. The bus is idle except for
  // the reads below.
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        ahb_sel = 1'b0;
  logic [7:0]  ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  wire         bf_tready;
  wire [127:0] rec_tdata;
  wire         rec_tvalid;
  wire         rec_tlast;
  wire [31:0]  ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire         irq;

  bottom_tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .bf_tdata     (128'b0),
    .bf_tvalid    (1'b0),
    .bf_tlast     (1'b0),
    .bf_tready    (bf_tready),
    .rec_tdata    (rec_tdata),
    .rec_tvalid   (rec_tvalid),
    .rec_tlast    (rec_tlast),
    .rec_tready   (1'b1),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'b0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'b0),
    .scan_out     ()
  );

  // Tallies
  int unknown_control = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int data_x_samples = 0;
  int data_x_valid = 0;
  int read_phases = 0;
  int read_x = 0;
  int idle_bus_x = 0;
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  bit read_data_phase = 1'b0;

  function automatic void control_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown_control++;
      if (unknown_control <= 10)
        $display("%0.2f ns: %s is %b after reset", $realtime, name, value);
    end
  endfunction

  // Core outputs, every core cycle after the release
  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      control_known("bf_tready", bf_tready);
      control_known("rec_tvalid", rec_tvalid);
      control_known("rec_tlast", rec_tlast);
      if ($isunknown(rec_tdata)) begin
        data_x_samples++;
        if (rec_tvalid !== 1'b0) begin
          data_x_valid++;
          if (data_x_valid <= 3)
            $display("%0.2f ns: rec_tdata has unknown bits while rec_tvalid is %b", $realtime, rec_tvalid);
        end
      end
    end
  end

  // Fabric outputs, every fabric cycle after the release
  always @(negedge hclk) begin
    if (fabric_released) begin
      fabric_samples++;
      control_known("ahb_readyout", ahb_readyout);
      control_known("ahb_resp", ahb_resp);
      control_known("irq", irq);
      if (read_data_phase && ahb_readyout === 1'b1) begin
        read_phases++;
        if ($isunknown(ahb_rdata)) begin
          read_x++;
          $display("%0.2f ns: ahb_rdata is %h in a read data phase", $realtime, ahb_rdata);
        end
      end else if ($isunknown(ahb_rdata)) begin
        idle_bus_x++;
      end
    end
  end

  // Reset sequence
  initial begin
    int x_bits;

    // Unknown state with both clocks running
    repeat (4) @(posedge hclk);

    // Both resets for the minimum length. hresetn is asserted and released
    // just after an hclk edge, as a bus input is. rst_n rises between
    // core edges.
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(ResetLength);
    hresetn = 1'b1;
    fabric_released = 1'b1;
    #(CorePeriod / 4.0);
    rst_n = 1'b1;
    core_released = 1'b1;

    // Reads from the first fabric cycle after the release: every register
    // and one address that is not in the map
    for (int word = 0; word <= 8; word++) begin
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_addr = 8'(4 * word);
      @(posedge hclk);
      #1.0;
      read_data_phase = 1'b1;
      for (int wait_state = 0; ahb_readyout !== 1'b1 && wait_state < 4; wait_state++) begin
        @(posedge hclk);
        #1.0;
      end
    end
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    @(posedge hclk);
    #1.0;
    read_data_phase = 1'b0;

    // Through the seabed clear sweep and beyond
    repeat (300) @(negedge clk);

    x_bits = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++)
      x_bits += $isunknown(rec_tdata[bit_index]);
    $display("outputs at the end: bf_tready %b rec_tvalid %b rec_tlast %b ahb_readyout %b ahb_resp %b irq %b",
             bf_tready, rec_tvalid, rec_tlast, ahb_readyout, ahb_resp, irq);
    $display("rec_tdata: %0d of 128 bits unknown at the end, unknown in %0d of %0d core cycles, %0d of them with rec_tvalid not low",
             x_bits, data_x_samples, core_samples, data_x_valid);
    $display("ahb_rdata: unknown bits in %0d of %0d read data phases (9 reads), and in %0d other fabric cycles, which are not judged",
             read_x, read_phases, idle_bus_x);
    $display("control outputs: %0d unknown samples in %0d core and %0d fabric cycles",
             unknown_control, core_samples, fabric_samples);
    if (unknown_control > 0 || data_x_valid > 0 || read_x > 0 || read_phases != 9) begin
      $error("unknown outputs after reset");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
