// Carries the fabric's settings copy into the core by a four-phase request
// and acknowledge. The core captures the copy into its pending set when it
// sees the request, and moves the pending set into the active set at the
// first beat of each ping. A clear carried since the last ping starts the
// seabed sweep at that beat.
module settings_crossing
  import tracker_pkg::*;
(
  input  logic      hclk,
  input  logic      hresetn,
  input  settings_t settings_copy,
  input  logic      clear_copy,
  input  logic      apply,
  output logic      settings_busy,

  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      ping_start,
  output settings_t active_settings,
  output logic      clear_start
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // Fabric side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (apply) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign settings_busy = request | acknowledge_sync;

  // Core side
  logic capture;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign capture = request_sync & ~acknowledge;

  // Pending set
  settings_t pending_settings;
  logic      pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // The copy is taken across clocks without a synchronizer. It was loaded
  // with the request and holds until the acknowledge has fallen again.
  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_settings <= SETTINGS_RESET;
    end else begin
      pending_settings <= settings_copy;
    end
  end

  // Clear request
  logic clear_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (capture) begin
      clear_pending <= clear_copy | (clear_pending & ~ping_start);
    end else if (ping_start) begin
      clear_pending <= 1'b0;
    end
  end

  assign clear_start = ping_start & clear_pending;

  // Active set
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (ping_start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_settings <= SETTINGS_RESET;
    end else begin
      active_settings <= pending_settings;
    end
  end

  // Handshake rules
  apply_when_idle : assert property (
    @(posedge hclk)
    apply |-> !settings_busy
  );

  copy_stable_while_busy : assert property (
    @(posedge hclk)
    settings_busy |=> $stable(settings_copy) && $stable(clear_copy)
  );

endmodule
