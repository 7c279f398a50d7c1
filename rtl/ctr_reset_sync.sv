// ============================================================================
// ctr_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module ctr_reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset_n
);

  logic capture;

  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      capture <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      capture <= 1'b1;
      reset_n <= capture;
    end
  end

endmodule
