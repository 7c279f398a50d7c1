// ============================================================================
// ctr_spill_first.sv
// First spill merge stage beside one partition
// ============================================================================

module ctr_spill_first
  import ctr_pkg::*;
#(
  parameter int PIPE    = 0,
  parameter int LANES   = 4,
  parameter int CREDITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Partition queue heads
  input  logic [LANES-1:0]              spill_valid,
  input  logic [RECORD_WIDTH*LANES-1:0] spill_data,
  output logic [LANES-1:0]              spill_credit,

  // Merged stream
  output logic                          out_valid,
  output logic [RECORD_WIDTH+4:0]       out_data,
  input  logic                          out_credit,
  output logic                          path_empty
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic [LANES-1:0]        head_valid;
  logic [RECORD_WIDTH-1:0] head_data [LANES];
  logic [LANES-1:0]        grant;
  logic                    send;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [RECORD_WIDTH-1:0] selected;
  logic [1:0]              selected_lane;

  // --------------------------------------------------------------------------
  // Lane buffers
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ctr_spill_buffer #(
      .WIDTH (RECORD_WIDTH),
      .DEPTH (2)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (spill_valid[lane]),
      .push_data  (spill_data[RECORD_WIDTH*lane +: RECORD_WIDTH]),
      .pop        (grant[lane] & send),
      .head_valid (head_valid[lane]),
      .head_data  (head_data[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Lane arbiter
  // --------------------------------------------------------------------------
  ctr_round_robin #(
    .INPUTS (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (send),
    .grant   (grant)
  );

  assign send = (|head_valid) && (credits != '0);

  always_comb begin
    selected      = '0;
    selected_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        selected      = head_data[lane];
        selected_lane = 2'(lane);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register, lane and pipe stamped
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      spill_credit <= '0;
    end
    else begin
      out_valid    <= send;
      spill_credit <= grant & {LANES{send}};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= {selected[66:65], 3'(PIPE), selected_lane, selected[64:0]};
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
      path_empty <= ~(|head_valid) & ~out_valid & ~(|spill_valid);
    end
  end

endmodule
