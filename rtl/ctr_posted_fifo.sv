// ============================================================================
// ctr_posted_fifo.sv
// Waiting posted read-and-clear indices of one lane
// ============================================================================

module ctr_posted_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [8:0] push_index,
  input  logic       pop,
  input  logic       flush,
  output logic [8:0] head_index,
  output logic [2:0] count
);

  logic [8:0] entry [4];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_index;
    end
  end

  assign head_index = entry[read_pointer];

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  // A flush also drops a push of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else if (flush) begin
      read_pointer  <= write_pointer;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
