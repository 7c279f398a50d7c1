// ============================================================================
// ctr_bist_scheduler.sv
// Memory test sequencing across all partitions
// ============================================================================

module ctr_bist_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_req,
  input  logic        all_done,
  input  logic        any_done,
  input  logic        spill_empty,
  output logic        bist_mode,
  output logic        bist_start,
  output logic        bist_ack,
  output logic [2:0]  bist_status,
  output logic [31:0] bist_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    TEST,
    RESTORE,
    RELEASE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request;
  logic [3:0]  settle_count;
  logic        run_end;
  logic [31:0] run_count;
  logic        ran;

  ctr_sync u_request_sync (
    .clock   (clk),
    .reset_n (rst_n),
    .data    (bist_req),
    .synced  (request)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The partitions refuse updates for 16 cycles before their engines start,
  // which drains every lane pipeline. A run always completes, and the
  // acknowledge rises only if the request is still held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      bist_mode    <= 1'b0;
      bist_start   <= 1'b0;
      bist_ack     <= 1'b0;
      settle_count <= '0;
      ran          <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (request) begin
            bist_mode    <= 1'b1;
            settle_count <= '0;
            state        <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 4'd15) begin
            bist_start <= 1'b1;
            state      <= TEST;
          end
        end

        TEST: begin
          if (all_done) begin
            bist_start <= 1'b0;
            state      <= RESTORE;
          end
        end

        RESTORE: begin
          if (!any_done && spill_empty) begin
            bist_mode    <= 1'b0;
            settle_count <= '0;
            state        <= RELEASE;
          end
        end

        // bist_mode reaches u_part0 through five column registers and its
        // input register, and the acknowledge reaches its pin through three,
        // so the acknowledge waits eight cycles to follow every partition.
        RELEASE: begin
          settle_count <= settle_count + 1'b1;
          if (run_end) begin
            ran <= 1'b1;
            if (request) begin
              bist_ack <= 1'b1;
              state    <= ACKNOWLEDGE;
            end
            else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          if (!request) begin
            bist_ack <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  assign run_end = state == RELEASE && settle_count == 4'd7;

  // --------------------------------------------------------------------------
  // Run length
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_count   <= '0;
      bist_cycles <= '0;
    end
    else begin
      if (state == IDLE) begin
        run_count <= '0;
      end
      else begin
        run_count <= run_count + 1'b1;
      end
      if (run_end) begin
        bist_cycles <= run_count + 1'b1;
      end
    end
  end

  assign bist_status = {ran, bist_ack, bist_mode};

endmodule
