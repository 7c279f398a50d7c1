// ============================================================================
// ctr_apb_pclk_half.sv
// APB slave side of the register bridge
// ============================================================================

module ctr_apb_pclk_half (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [19:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the core half
  output logic        request,
  output logic        request_write,
  output logic [19:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        acknowledge_synced;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        core_lost;

  // Kept out of reset so that it still shows an old acknowledge right after
  // an APB reset, and no new request pairs with it.
  ctr_sync u_acknowledge_sync (
    .clock   (clk),
    .reset_n (1'b1),
    .data    (acknowledge),
    .synced  (acknowledge_synced)
  );

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (psel && penable) begin
            if (!core_ready) begin
              pready_q  <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q  <= '0;
              state     <= DONE;
            end
            else if (!acknowledge_synced) begin
              request   <= 1'b1;
              state     <= WAIT;
            end
          end
        end

        WAIT: begin
          if (!core_ready) begin
            request   <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
            state     <= DONE;
          end
          else if (acknowledge_synced) begin
            request   <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= response_error;
            prdata_q  <= response_data;
            state     <= DONE;
          end
        end

        default: begin
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
          state     <= IDLE;
        end
      endcase
    end
  end

  // Held stable from the request until the next one
  always_ff @(posedge clk) begin
    if (state == IDLE && psel && penable && core_ready && !acknowledge_synced) begin
      request_write   <= pwrite;
      request_address <= paddr;
      request_data    <= pwdata;
    end
  end

  // Forced low at once while presetn is asserted
  assign pready = pready_q & rst_n;

  // A core reset in the cycle that presents a registered response turns it
  // into an error at once, since the master samples it only at the next edge
  assign core_lost = pready_q & ~core_ready;
  assign pslverr   = pslverr_q | core_lost;
  assign prdata    = core_lost ? '0 : prdata_q;

endmodule
