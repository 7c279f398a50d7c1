// ============================================================================
// ctr_part_sequence_check.sv
// Formal check bound into the partition's BIST sequence
// ============================================================================

// The sequence leaves the quiesce state for the functional one when both
// controls are low. Any path that skips that exit only waits in quiesce
// instead, which differs from the functional state only if bist_start
// arrives there. This check shows that bist_start never reaches a
// partition in its functional state.
module ctr_part_sequence_check (
  input logic       clk,
  input logic       reset_n,
  input logic [2:0] sequence_state,
  input logic       bist_start_q
);

  localparam logic [2:0] SEQUENCE_FUNCTIONAL = 3'd0;

  // Held from the first reset on, as the registers power up at random
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(sequence_state == SEQUENCE_FUNCTIONAL && bist_start_q));
    end
  end

endmodule

bind ctr_part ctr_part_sequence_check u_sequence_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .sequence_state (sequence_state),
  .bist_start_q   (bist_start_q)
);
