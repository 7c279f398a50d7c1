// ============================================================================
// ctr_ring_node.sv
// Register ring node of one partition
// ============================================================================

module ctr_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Ring from the previous hop
  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  input  logic        ring_in_write,
  input  logic        ring_in_error,
  input  logic [2:0]  ring_in_sel,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,

  // Ring to the next hop
  output logic        ring_out_valid,
  output logic        ring_out_resp,
  output logic        ring_out_write,
  output logic        ring_out_error,
  output logic [2:0]  ring_out_sel,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // Local register block
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data,
  output logic        response_taken
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        in_valid;
  logic        in_resp;
  logic        in_write;
  logic        in_error;
  logic [2:0]  in_sel;
  logic [15:0] in_addr;
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_resp  <= 1'b0;
      in_write <= 1'b0;
      in_error <= 1'b0;
      in_sel   <= '0;
    end
    else begin
      in_valid <= ring_in_valid;
      in_resp  <= ring_in_resp;
      in_write <= ring_in_write;
      in_error <= ring_in_error;
      in_sel   <= ring_in_sel;
    end
  end

  always_ff @(posedge clk) begin
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Consume or forward
  // --------------------------------------------------------------------------
  logic consume;
  logic forward;

  assign consume = in_valid && !in_resp && (in_sel == 3'd0);
  assign forward = in_valid && !consume;

  assign request_valid   = consume;
  assign request_write   = in_write;
  assign request_address = in_addr;
  assign request_data    = in_data;

  // The head keeps one transaction on the ring, so a forwarded word and the
  // local response never meet; the response still waits for a free slot.
  assign response_taken = response_valid && !forward;

  // Write flag and offset echoed in the response
  logic        echo_write;
  logic [15:0] echo_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_write <= 1'b0;
    end
    else if (consume) begin
      echo_write <= in_write;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      echo_address <= in_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_resp  <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_error <= 1'b0;
      ring_out_sel   <= '0;
    end
    else begin
      ring_out_valid <= forward || response_valid;
      if (forward) begin
        ring_out_resp  <= in_resp;
        ring_out_write <= in_write;
        ring_out_error <= in_error;
        if (in_resp) begin
          ring_out_sel <= in_sel;
        end
        else begin
          ring_out_sel <= in_sel - 3'd1;
        end
      end
      else if (response_valid) begin
        ring_out_resp  <= 1'b1;
        ring_out_write <= echo_write;
        ring_out_error <= response_error;
        ring_out_sel   <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      ring_out_addr <= in_addr;
      ring_out_data <= in_data;
    end
    else if (response_valid) begin
      ring_out_addr <= echo_address;
      ring_out_data <= response_data;
    end
  end

endmodule
