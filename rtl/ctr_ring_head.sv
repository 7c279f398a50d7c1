// ============================================================================
// ctr_ring_head.sv
// Register ring head, one transaction at a time
// ============================================================================

module ctr_ring_head (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the bridge
  input  logic        request,
  input  logic        request_write,
  input  logic [2:0]  request_sel,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_data,

  // Ring
  output logic        ring_out_valid,
  output logic        ring_out_resp,
  output logic        ring_out_write,
  output logic        ring_out_error,
  output logic [2:0]  ring_out_sel,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ring_in_write,
  input  logic [2:0]  ring_in_sel,
  input  logic [15:0] ring_in_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ring_in_error,
  input  logic [31:0] ring_in_data
);

  logic busy;

  // --------------------------------------------------------------------------
  // Request onto the ring
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end
    else begin
      ring_out_valid <= request & ~busy;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !busy) begin
      ring_out_resp  <= 1'b0;
      ring_out_write <= request_write;
      ring_out_error <= 1'b0;
      ring_out_sel   <= request_sel;
      ring_out_addr  <= request_address;
      ring_out_data  <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Response from the ring
  // --------------------------------------------------------------------------
  // A request that comes back unconsumed has no partition behind its
  // selector and is answered with an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      response <= 1'b0;
    end
    else begin
      response <= busy & ring_in_valid;
      if (request && !busy) begin
        busy <= 1'b1;
      end
      else if (ring_in_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && ring_in_valid) begin
      response_error <= ring_in_error | ~ring_in_resp;
      response_data  <= ring_in_resp ? ring_in_data : 32'd0;
    end
  end

endmodule
