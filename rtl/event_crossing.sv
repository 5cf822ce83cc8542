// Carries the ping-done and framing-error events from clk to hclk, each by
// its own four-phase handshake. An event raises its request only when the
// handshake is idle, and one that occurs while it is busy is held until
// then, so events that meet are reported once. After hresetn is released,
// a request already high in the first hclk cycle is acknowledged without a
// status pulse, because its event was reported before the reset or arrived
// during it.
module event_crossing (
  input  logic clk,
  input  logic rst_n,
  input  logic ping_done,
  input  logic framing_error,

  input  logic hclk,
  input  logic hresetn,
  output logic ping_done_set,
  output logic framing_error_set
);

  logic [1:0] occurred;
  logic [1:0] status_set;
  logic       started;

  assign occurred = {framing_error, ping_done};

  // First fabric cycle after reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_event
    logic held;
    logic send;
    logic request;
    logic request_sync;
    logic acknowledge;
    logic acknowledge_sync;

    // Core side
    assign send = (occurred[i] | held) & ~request & ~acknowledge_sync;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request <= 1'b0;
      end else if (send) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 1'b0;
      end else if (send) begin
        held <= 1'b0;
      end else if (occurred[i]) begin
        held <= 1'b1;
      end
    end

    sync_cell u_acknowledge_sync (
      .clk (clk),
      .d   (acknowledge),
      .q   (acknowledge_sync)
    );

    // Fabric side
    sync_cell u_request_sync (
      .clk (hclk),
      .d   (request),
      .q   (request_sync)
    );

    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        acknowledge <= 1'b0;
      end else begin
        acknowledge <= request_sync;
      end
    end

    assign status_set[i] = request_sync & ~acknowledge & started;
  end

  assign ping_done_set     = status_set[0];
  assign framing_error_set = status_set[1];

endmodule
