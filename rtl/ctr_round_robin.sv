// ============================================================================
// ctr_round_robin.sv
// Round-robin arbiter with a registered priority mask
// ============================================================================

module ctr_round_robin #(
  parameter int INPUTS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [INPUTS-1:0] request,
  input  logic              advance,
  output logic [INPUTS-1:0] grant
);

  logic [INPUTS-1:0] above;
  logic [INPUTS-1:0] masked;
  logic [INPUTS-1:0] masked_first;
  logic [INPUTS-1:0] request_first;

  // Inputs above the last one served go first, then the lowest of all
  assign masked        = request & above;
  assign masked_first  = masked & (~masked + 1'b1);
  assign request_first = request & (~request + 1'b1);
  assign grant         = (masked != '0) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end
    else if (advance && request != '0) begin
      above <= ~((grant - 1'b1) | grant);
    end
  end

endmodule
