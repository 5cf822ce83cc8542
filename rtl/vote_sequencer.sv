// Slot j of the vote reads column j % 32 of rows r - 1, r and r + 1
// (r = j / 32), which is the right-hand column of centre beam j - 1, and slot
// 1,024 only drains. The centre's beam index then rides with a valid bit
// through the six stages after the read. The vote pipeline's clock gate is
// open while the vote runs and the output stage is not stalling.
module vote_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       lists_done,
  input  logic       sweep_busy,
  input  logic       stall,
  output logic       pipe_clk,
  output logic       pipe_enable,
  output logic [3:0] bank_read,
  output logic [3:0] bank_capture,
  output logic [7:0] bank_read_addr [4],
  output logic [1:0] rotation,
  output logic       seabed_read,
  output logic [9:0] seabed_read_beam,
  output logic [9:0] centre_beam,
  output logic [1:0] seabed_select,
  output logic [9:0] record_beam,
  output logic       record_push,
  output logic       column_read,
  output logic [9:0] column_beam
);

  localparam int LAST_SLOT = 1024;

  // Start
  logic vote_pending;
  logic start;
  logic issuing;
  logic [6:0] stage_valid;
  logic active;

  assign start = (lists_done | vote_pending) & ~sweep_busy;
  assign active = issuing | (|stage_valid);
  assign pipe_enable = ~stall & (start | active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_pending <= 1'b0;
    end else begin
      vote_pending <= (lists_done | vote_pending) & ~(start & ~stall);
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Read slots
  logic [10:0] slot;
  logic [4:0]  slot_row;
  logic [4:0]  slot_column;
  logic        slot_drain;
  logic        issue;

  assign slot_row = slot[9:5];
  assign slot_column = slot[4:0];
  assign slot_drain = slot[10];
  assign issue = pipe_enable & issuing;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      slot <= '0;
    end else if (issuing) begin
      if (slot == 11'(LAST_SLOT)) begin
        issuing <= 1'b0;
        slot <= '0;
      end else begin
        slot <= slot + 11'd1;
      end
    end else begin
      issuing <= start;
    end
  end

  // Bank reads
  // Bank k holds the row among r - 1, r and r + 1 whose row % 4 is k. The
  // fourth bank is idle. Rows -1 and 32 wrap to real addresses and are
  // masked later at the comparators.
  logic [3:0] bank_request;
  logic [3:0] bank_request_last;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] offset;
    logic [2:0] bank_group;

    assign offset = 2'(bank) - slot_row[1:0];

    always_comb begin
      case (offset)
        2'd1:    bank_group = 3'((slot_row + 5'd1) >> 2);
        2'd3:    bank_group = 3'((slot_row - 5'd1) >> 2);
        default: bank_group = slot_row[4:2];
      endcase
    end

    assign bank_request[bank] = issuing & ~slot_drain & (offset != 2'd2);
    assign bank_read[bank] = pipe_enable & bank_request[bank];
    assign bank_read_addr[bank] = {bank_group, slot_column};
    assign bank_capture[bank] = pipe_enable & bank_request_last[bank];
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request_last <= '0;
    end else begin
      bank_request_last <= bank_request;
    end
  end

  // Centre pipeline
  // Stage n is loaded n advances after the read of its centre's right-hand
  // column.
  logic [1:0] read_rotation [2];
  logic [9:0] stage_beam [6];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], issuing && slot != '0};
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_rotation[0] <= slot_row[1:0];
    read_rotation[1] <= read_rotation[0];
    stage_beam[0] <= column_beam;
    for (int stage = 1; stage < 6; stage++) begin
      stage_beam[stage] <= stage_beam[stage - 1];
    end
  end

  assign rotation = read_rotation[1];
  assign seabed_read = pipe_enable & stage_valid[1];
  assign seabed_read_beam = stage_beam[1];
  assign centre_beam = stage_beam[2];
  assign seabed_select = stage_beam[3][1:0];
  assign record_beam = stage_beam[5];
  assign record_push = pipe_enable & stage_valid[6];

  // Right-hand column read
  assign column_read = issue && slot != '0;
  assign column_beam = slot[9:0] - 10'd1;

endmodule
