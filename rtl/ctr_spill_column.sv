// ============================================================================
// ctr_spill_column.sv
// Spill merge of the two partitions of one column
// ============================================================================

module ctr_spill_column
  import ctr_pkg::*;
#(
  parameter int DEPTH   = 4,
  parameter int CREDITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Streams of the south and north partitions
  input  logic [1:0]                    in_valid,
  input  logic [2*(RECORD_WIDTH+5)-1:0] in_data,
  input  logic [1:0]                    in_empty,
  output logic [1:0]                    in_credit,

  // Column stream
  output logic                          out_valid,
  output logic [RECORD_WIDTH+4:0]       out_data,
  input  logic                          out_credit,
  output logic                          path_empty
);

  localparam int BEAT_WIDTH   = RECORD_WIDTH + 5;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic [1:0]              head_valid;
  logic [BEAT_WIDTH-1:0]   head_data [2];
  logic [1:0]              grant;
  logic                    send;
  logic [CREDIT_WIDTH-1:0] credits;

  // --------------------------------------------------------------------------
  // Input buffers
  // --------------------------------------------------------------------------
  for (genvar source = 0; source < 2; source++) begin : g_source
    ctr_spill_buffer #(
      .WIDTH (BEAT_WIDTH),
      .DEPTH (DEPTH)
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
  // Arbiter and output register
  // --------------------------------------------------------------------------
  ctr_round_robin #(
    .INPUTS (2)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (send),
    .grant   (grant)
  );

  assign send = (|head_valid) && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_credit <= '0;
    end
    else begin
      out_valid <= send;
      in_credit <= grant & {2{send}};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= grant[1] ? head_data[1] : head_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Credits for the next stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end
    else begin
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(out_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Path empty flag
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_empty <= 1'b1;
    end
    else begin
      path_empty <= ~(|head_valid) & ~out_valid & (&(in_empty & ~in_valid));
    end
  end

endmodule
