// ============================================================================
// ctr_spill_queue.sv
// Lane spill queue with reservations and credits
// ============================================================================

module ctr_spill_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reserve,
  input  logic        push,
  input  logic        push_reserved,
  input  logic [66:0] push_record,
  output logic [2:0]  free_count,
  output logic        spill_valid,
  output logic [66:0] spill_data,
  input  logic        spill_credit,
  output logic        idle
);

  localparam int         DEPTH               = 4;
  localparam logic [1:0] CREDITS_AFTER_RESET = 2'd2;

  logic [66:0] entry [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  occupied;
  logic [2:0]  reserved;
  logic [1:0]  credits;
  logic        write;
  logic        send;

  assign write = push | push_reserved;
  assign send  = (occupied != 3'd0) & (credits != 2'd0);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= push_record;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy, reservations and free places
  // --------------------------------------------------------------------------

  // The free count is kept as its own register because the sweep reads it
  // inside the add-and-forward loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      occupied      <= '0;
      reserved      <= '0;
      free_count    <= 3'(DEPTH);
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupied   <= occupied + 3'(write) - 3'(send);
      reserved   <= reserved + 3'(reserve) - 3'(push_reserved);
      free_count <= free_count - 3'(reserve) - 3'(push) + 3'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Head register and credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (send) begin
      spill_data <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      credits     <= CREDITS_AFTER_RESET;
    end else begin
      spill_valid <= send;
      credits     <= credits - 2'(send) + 2'(spill_credit);
    end
  end

  assign idle = (occupied == 3'd0) & (reserved == 3'd0) & (credits == CREDITS_AFTER_RESET);

endmodule
