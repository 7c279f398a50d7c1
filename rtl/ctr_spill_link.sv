// ============================================================================
// ctr_spill_link.sv
// Repeater register stage of a credit-based spill stream
// ============================================================================

module ctr_spill_link #(
  parameter int WIDTH = 72
) (
  input  logic             clk,
  input  logic             rst_n,

  // Towards the sender
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_empty,
  output logic             in_credit,

  // Towards the receiver
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_empty,
  input  logic             out_credit
);

  // Empty flag covers the sender's path and the beat just taken from it,
  // so a record in this register is never missed by the flag downstream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_empty <= 1'b1;
      in_credit <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
      out_empty <= in_empty & ~in_valid;
      in_credit <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
