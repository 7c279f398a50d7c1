// ============================================================================
// ctr_clock_mux.sv
// Static selection between two clocks
// ============================================================================

module ctr_clock_mux (
  input  logic select,
  input  logic clock_0,
  input  logic clock_1,
  output logic clock_out
);

  // The cell library has no multiplexer, so synthesis builds this from
  // AND-OR gates. The select only changes while both clocks are stopped,
  // so no glitch-free switch is needed.
  assign clock_out = select ? clock_1 : clock_0;

endmodule
