// ============================================================================
// ctr_sync.sv
// Two-flop synchronizer for a level
// ============================================================================

module ctr_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic data,
  output logic synced
);

  logic capture;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture <= 1'b0;
      synced  <= 1'b0;
    end else begin
      capture <= data;
      synced  <= capture;
    end
  end

endmodule
