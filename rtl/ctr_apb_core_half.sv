// ============================================================================
// ctr_apb_core_half.sv
// Core side of the register bridge and top registers
// ============================================================================

module ctr_apb_core_half #(
  parameter int LANES      = 4,
  parameter int PARTITIONS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from the APB half
  input  logic        request,
  input  logic        request_write,
  input  logic [19:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

  // Top register sources
  input  logic [2:0]  bist_status,
  input  logic [31:0] bist_cycles,
  input  logic [31:0] spill_beats,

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
  input  logic        ring_in_write,
  input  logic        ring_in_error,
  input  logic [2:0]  ring_in_sel,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data
);

  localparam logic [31:0] ID_VALUE     = 32'h4354_5201;
  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(PARTITIONS), 1'b0, 3'(LANES)};

  typedef enum logic [1:0] {
    IDLE,
    RING,
    DONE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        withdrawn;
  logic        misaligned;
  logic        top_access;
  logic        top_valid;
  logic [31:0] top_value;
  logic        ring_start;
  logic        ring_response;
  logic        ring_error;
  logic [31:0] ring_data;

  ctr_sync u_request_sync (
    .clock   (clk),
    .reset_n (rst_n),
    .data    (request),
    .synced  (request_synced)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign misaligned = request_address[1:0] != 2'd0;
  assign top_access = request_address[19];

  always_comb begin
    top_valid = !request_write && request_address[18:5] == '0;
    case (request_address[4:2])
      3'd0:    top_value = ID_VALUE;
      3'd1:    top_value = CONFIG_VALUE;
      3'd2:    top_value = {29'd0, bist_status};
      3'd3:    top_value = bist_cycles;
      3'd4:    top_value = spill_beats;
      default: begin
        top_value = '0;
        top_valid = 1'b0;
      end
    endcase
  end

  assign ring_start = state == IDLE && request_synced && !misaligned && !top_access;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // A request that drops before its response is ready was withdrawn by an
  // APB reset, and its response is discarded so that it never completes a
  // later transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request_synced) begin
            if (misaligned || top_access) begin
              state <= DONE;
            end
            else begin
              state <= RING;
            end
          end
        end

        RING: begin
          if (!request_synced) begin
            withdrawn <= 1'b1;
          end
          if (ring_response) begin
            state <= DONE;
          end
        end

        DONE: begin
          if (request_synced && !withdrawn) begin
            acknowledge <= 1'b1;
            state       <= ACKNOWLEDGE;
          end
          else begin
            state <= IDLE;
          end
        end

        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Held stable from before the acknowledge until the next access
  always_ff @(posedge clk) begin
    if (state == IDLE && request_synced) begin
      if (misaligned || (top_access && !top_valid)) begin
        response_error <= 1'b1;
        response_data  <= '0;
      end
      else if (top_access) begin
        response_error <= 1'b0;
        response_data  <= top_value;
      end
    end
    else if (state == RING && ring_response) begin
      response_error <= ring_error;
      response_data  <= ring_data;
    end
  end

  // --------------------------------------------------------------------------
  // Ring head
  // --------------------------------------------------------------------------
  ctr_ring_head u_ring_head (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (ring_start),
    .request_write   (request_write),
    .request_sel     (request_address[18:16]),
    .request_address (request_address[15:0]),
    .request_data    (request_data),
    .response        (ring_response),
    .response_error  (ring_error),
    .response_data   (ring_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_resp   (ring_out_resp),
    .ring_out_write  (ring_out_write),
    .ring_out_error  (ring_out_error),
    .ring_out_sel    (ring_out_sel),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_resp    (ring_in_resp),
    .ring_in_write   (ring_in_write),
    .ring_in_sel     (ring_in_sel),
    .ring_in_addr    (ring_in_addr),
    .ring_in_error   (ring_in_error),
    .ring_in_data    (ring_in_data)
  );

endmodule
