// ============================================================================
// ctr_spill_final.sv
// Final spill merge and stream output FIFO
// ============================================================================

module ctr_spill_final
  import ctr_pkg::*;
#(
  parameter int          INPUTS = 5,
  parameter logic [19:0] DEPTHS = {4'd4, 4'd4, 4'd4, 4'd6, 4'd8}
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Column and partition streams
  input  logic [INPUTS-1:0]                  in_valid,
  input  logic [INPUTS*(RECORD_WIDTH+5)-1:0] in_data,
  input  logic [INPUTS-1:0]                  in_empty,
  output logic [INPUTS-1:0]                  in_credit,

  // AXI4-Stream master
  output logic                               spill_tvalid,
  input  logic                               spill_tready,
  output logic [127:0]                       spill_tdata,

  output logic [31:0]                        spill_beats,
  output logic                               path_empty
);

  localparam int BEAT_WIDTH = RECORD_WIDTH + 5;

  logic [INPUTS-1:0]     head_valid;
  logic [BEAT_WIDTH-1:0] head_data [INPUTS];
  logic [INPUTS-1:0]     grant;
  logic                  send;
  logic [BEAT_WIDTH-1:0] selected;

  logic                  fifo_head_valid;
  logic [BEAT_WIDTH-1:0] fifo_head;
  logic                  fifo_tail_valid;
  logic [BEAT_WIDTH-1:0] fifo_tail;
  logic                  beat_taken;

  // --------------------------------------------------------------------------
  // Input buffers
  // --------------------------------------------------------------------------
  for (genvar source = 0; source < INPUTS; source++) begin : g_source
    ctr_spill_buffer #(
      .WIDTH (BEAT_WIDTH),
      .DEPTH (int'(DEPTHS[4*source +: 4]))
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (in_valid[source]),
      .push_data  (in_data[BEAT_WIDTH*source +: BEAT_WIDTH]),
      .pop        (grant[source] & send),
      .head_valid (head_valid[source]),
      .head_data  (head_data[source])
    );
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------
  ctr_round_robin #(
    .INPUTS (INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (send),
    .grant   (grant)
  );

  // The FIFO takes a beat only while its tail place is free, so the
  // arbiter never depends on spill_tready.
  assign send = (|head_valid) && !fifo_tail_valid;

  always_comb begin
    selected = '0;
    for (int source = 0; source < INPUTS; source++) begin
      if (grant[source]) begin
        selected = head_data[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= '0;
    end
    else begin
      in_credit <= grant & {INPUTS{send}};
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO, head drives the stream
  // --------------------------------------------------------------------------
  logic beat_counted;

  assign beat_taken = fifo_head_valid & spill_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head_valid <= 1'b0;
      fifo_tail_valid <= 1'b0;
    end
    else if (beat_taken) begin
      fifo_head_valid <= fifo_tail_valid | send;
      fifo_tail_valid <= 1'b0;
    end
    else if (fifo_head_valid) begin
      fifo_tail_valid <= fifo_tail_valid | send;
    end
    else begin
      fifo_head_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      if (fifo_tail_valid) begin
        fifo_head <= fifo_tail;
      end
      else if (send) begin
        fifo_head <= selected;
      end
    end
    else if (!fifo_head_valid && send) begin
      fifo_head <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_head_valid && !beat_taken && send) begin
      fifo_tail <= selected;
    end
  end

  assign spill_tvalid = fifo_head_valid;
  assign spill_tdata  = {48'd0, fifo_head[71:56], 8'd0, fifo_head[55:0]};

  // --------------------------------------------------------------------------
  // Beat count and path empty flag
  // --------------------------------------------------------------------------
  // The count runs one cycle behind the stream, so that spill_tready only
  // reaches the output FIFO within the port's input budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_counted <= 1'b0;
    end
    else begin
      beat_counted <= beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_beats <= '0;
    end
    else if (beat_counted) begin
      spill_beats <= spill_beats + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_empty <= 1'b1;
    end
    else begin
      path_empty <= ~(|head_valid) & ~fifo_head_valid & (&(in_empty & ~in_valid));
    end
  end

endmodule
