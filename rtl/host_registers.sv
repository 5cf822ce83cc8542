// AHB-Lite slave with the tracker's registers on hclk. Writes take effect
// at the end of their data phase, and a read is answered from a register
// loaded in its address phase, so a read that meets a write's data phase
// waits one cycle to see the write. APPLY loads the settings copy that the
// settings crossing carries into the core.
module host_registers
  import tracker_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq,

  output settings_t   settings_copy,
  output logic        clear_copy,
  output logic        apply,
  input  logic        settings_busy,
  input  logic        ping_done_set,
  input  logic        framing_error_set
);

  localparam logic [5:0] CONTROL     = 6'h00;
  localparam logic [5:0] STATUS      = 6'h01;
  localparam logic [5:0] IRQ_STATUS  = 6'h02;
  localparam logic [5:0] IRQ_ENABLE  = 6'h03;
  localparam logic [5:0] BEAM_LENGTH = 6'h04;
  localparam logic [5:0] DETECTION   = 6'h05;
  localparam logic [5:0] VOTE        = 6'h06;
  localparam logic [5:0] SEABED      = 6'h07;

  // Address phase
  logic       transfer;
  logic       read_after_write;
  logic       write_phase;
  logic [5:0] data_address;

  assign transfer         = ahb_sel & ahb_trans[1] & ahb_ready;
  assign read_after_write = transfer & ~ahb_write & write_phase;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase  <= 1'b0;
      ahb_readyout <= 1'b1;
    end else begin
      write_phase  <= transfer & ahb_write;
      ahb_readyout <= ~read_after_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_address <= ahb_addr[7:2];
    end
  end

  // Write strobes
  logic control_write;
  logic status_write;
  logic enable_write;
  logic length_write;
  logic detection_write;
  logic vote_write;
  logic seabed_write;
  logic length_in_range;
  logic apply_request;
  logic apply_ignored;
  logic length_refused;

  assign control_write   = write_phase & (data_address == CONTROL);
  assign status_write    = write_phase & (data_address == IRQ_STATUS);
  assign enable_write    = write_phase & (data_address == IRQ_ENABLE);
  assign detection_write = write_phase & (data_address == DETECTION);
  assign vote_write      = write_phase & (data_address == VOTE);
  assign seabed_write    = write_phase & (data_address == SEABED);

  assign length_in_range = (ahb_wdata[12:0] >= 13'd64) & (ahb_wdata[12:0] <= 13'd4096);
  assign length_write    = write_phase & (data_address == BEAM_LENGTH) & length_in_range;
  assign length_refused  = write_phase & (data_address == BEAM_LENGTH) & ~length_in_range;

  assign apply_request = control_write & ahb_wdata[0];
  assign apply         = apply_request & ~settings_busy;
  assign apply_ignored = apply_request & settings_busy;

  // BEAM_LENGTH
  logic [12:0] beam_length;
  logic        length_clk;

  clock_gate u_length_gate (
    .clk         (hclk),
    .enable      (length_write),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge hresetn) begin
    if (!hresetn) begin
      beam_length <= SETTINGS_RESET.beam_length;
    end else begin
      beam_length <= ahb_wdata[12:0];
    end
  end

  // DETECTION
  logic [7:0]  factor;
  logic [15:0] hysteresis;
  logic        detection_clk;

  clock_gate u_detection_gate (
    .clk         (hclk),
    .enable      (detection_write),
    .test_enable (scan_en),
    .gated_clk   (detection_clk)
  );

  always_ff @(posedge detection_clk or negedge hresetn) begin
    if (!hresetn) begin
      factor     <= SETTINGS_RESET.factor;
      hysteresis <= SETTINGS_RESET.hysteresis;
    end else begin
      factor     <= ahb_wdata[7:0];
      hysteresis <= ahb_wdata[31:16];
    end
  end

  // VOTE
  logic [7:0] tol_base;
  logic [7:0] tol_slope;
  logic [5:0] vote_min;
  logic       vote_clk;

  clock_gate u_vote_gate (
    .clk         (hclk),
    .enable      (vote_write),
    .test_enable (scan_en),
    .gated_clk   (vote_clk)
  );

  always_ff @(posedge vote_clk or negedge hresetn) begin
    if (!hresetn) begin
      tol_base  <= SETTINGS_RESET.tol_base;
      tol_slope <= SETTINGS_RESET.tol_slope;
      vote_min  <= SETTINGS_RESET.vote_min;
    end else begin
      tol_base  <= ahb_wdata[7:0];
      tol_slope <= ahb_wdata[15:8];
      vote_min  <= ahb_wdata[21:16];
    end
  end

  // SEABED
  logic [11:0] gate;
  logic [2:0]  gain_shift;
  logic [7:0]  rise;
  logic [7:0]  decay;
  logic        seabed_clk;

  clock_gate u_seabed_gate (
    .clk         (hclk),
    .enable      (seabed_write),
    .test_enable (scan_en),
    .gated_clk   (seabed_clk)
  );

  always_ff @(posedge seabed_clk or negedge hresetn) begin
    if (!hresetn) begin
      gate       <= SETTINGS_RESET.gate;
      gain_shift <= SETTINGS_RESET.gain_shift;
      rise       <= SETTINGS_RESET.rise;
      decay      <= SETTINGS_RESET.decay;
    end else begin
      gate       <= ahb_wdata[11:0];
      gain_shift <= ahb_wdata[14:12];
      rise       <= ahb_wdata[23:16];
      decay      <= ahb_wdata[31:24];
    end
  end

  // Settings copy
  settings_t register_settings;
  logic      copy_clk;

  assign register_settings = '{
    beam_length: beam_length,
    factor:      factor,
    hysteresis:  hysteresis,
    tol_base:    tol_base,
    tol_slope:   tol_slope,
    vote_min:    vote_min,
    gate:        gate,
    gain_shift:  gain_shift,
    rise:        rise,
    decay:       decay
  };

  clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // No reset, so that a fabric reset during a handshake cannot change the
  // set that the core may be capturing.
  always_ff @(posedge copy_clk) begin
    settings_copy <= register_settings;
    clear_copy    <= ahb_wdata[1];
  end

  // Interrupts
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] status_set;
  logic [3:0] status_clear;
  logic       enable_clk;

  assign status_set   = {length_refused, apply_ignored, framing_error_set, ping_done_set};
  assign status_clear = status_write ? ahb_wdata[3:0] : 4'b0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 4'b0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | status_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  clock_gate u_enable_gate (
    .clk         (hclk),
    .enable      (enable_write),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= 4'b0;
    end else begin
      irq_enable <= ahb_wdata[3:0];
    end
  end

  // Read data
  logic        read_capture;
  logic [5:0]  read_address;
  logic [31:0] read_value;
  logic        read_clk;

  // A waited read is taken from the held address once the write has landed
  assign read_capture = (transfer & ~ahb_write & ~write_phase) | ~ahb_readyout;
  assign read_address = ahb_readyout ? ahb_addr[7:2] : data_address;

  always_comb begin
    case (read_address)
      STATUS:      read_value = {31'b0, settings_busy};
      IRQ_STATUS:  read_value = {28'b0, irq_status};
      IRQ_ENABLE:  read_value = {28'b0, irq_enable};
      BEAM_LENGTH: read_value = {19'b0, beam_length};
      DETECTION:   read_value = {hysteresis, 8'b0, factor};
      VOTE:        read_value = {10'b0, vote_min, tol_slope, tol_base};
      SEABED:      read_value = {decay, rise, 1'b0, gain_shift, gate};
      default:     read_value = 32'b0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_rdata <= 32'b0;
    end else begin
      ahb_rdata <= read_value;
    end
  end

  // Every transfer is a word access and every response is OKAY
  assign ahb_resp = 1'b0;

  logic unused_inputs;

  assign unused_inputs = ^{ahb_size, ahb_addr[1:0], ahb_trans[0]};

endmodule
