// ============================================================================
// ctr_part_registers_check.sv
// Formal checks bound into the partition registers
// ============================================================================

// A lane or region operation is withdrawn when the lanes are quiet with
// maintenance stopped. The quiet flag lags the enable by a cycle, so the
// withdrawal also tests the enable; this check shows that no operation
// still waits in the cycle in which both are high.
module ctr_part_registers_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic       functional_quiet,
  input logic       maint_enable
);

  localparam logic [2:0] STATE_LANE   = 3'd3;
  localparam logic [2:0] STATE_REGION = 3'd4;

  // Held from the first reset on, as the registers power up at random
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(functional_quiet && maint_enable && (state == STATE_LANE || state == STATE_REGION)));
    end
  end

endmodule

// Reset in the first cycles, long enough to pass the partition's own reset
// register
module ctr_part_bist_env_start (
  input logic clk,
  input logic rst_n
);

  logic [1:0] start_cycles = 2'd0;

  always @(posedge clk) begin
    if (start_cycles != 2'd3) begin
      start_cycles <= start_cycles + 2'd1;
    end
  end

  always @(*) begin
    if (start_cycles != 2'd3) begin
      assume (!rst_n);
    end
  end

endmodule

bind ctr_part_registers ctr_part_registers_check u_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .state            (state),
  .functional_quiet (functional_quiet),
  .maint_enable     (maint_enable)
);

bind ctr_part_bist_env ctr_part_bist_env_start u_start (
  .clk   (clk),
  .rst_n (rst_n)
);
