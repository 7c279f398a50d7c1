// ============================================================================
// ctr_apb_bridge.sv
// APB to register ring bridge across clock domains
// ============================================================================

module ctr_apb_bridge #(
  parameter int LANES      = 4,
  parameter int PARTITIONS = 8
) (
  // APB domain
  input  logic        apb_clock,
  input  logic        apb_reset_n_async,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [19:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core domain
  input  logic        core_clock,
  input  logic        core_reset_n_async,
  input  logic        core_reset_n,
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

  logic        apb_reset_n;
  logic        core_active_n;
  logic        core_ready;
  logic        request;
  logic        request_write;
  logic [19:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  // --------------------------------------------------------------------------
  // Resets seen by the APB half
  // --------------------------------------------------------------------------
  ctr_reset_sync u_apb_reset_sync (
    .clock         (apb_clock),
    .reset_n_async (apb_reset_n_async),
    .reset_n       (apb_reset_n)
  );

  // The pin asserts the indication at once, and the bridge's own reset
  // register holds it until the core half has left reset.
  assign core_active_n = core_reset_n_async & core_reset_n;

  ctr_reset_sync u_core_ready_sync (
    .clock         (apb_clock),
    .reset_n_async (core_active_n),
    .reset_n       (core_ready)
  );

  // --------------------------------------------------------------------------
  // Halves
  // --------------------------------------------------------------------------
  ctr_apb_pclk_half u_pclk_half (
    .clk             (apb_clock),
    .rst_n           (apb_reset_n),
    .core_ready      (core_ready),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  ctr_apb_core_half #(
    .LANES      (LANES),
    .PARTITIONS (PARTITIONS)
  ) u_core_half (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .bist_status     (bist_status),
    .bist_cycles     (bist_cycles),
    .spill_beats     (spill_beats),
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
    .ring_in_error   (ring_in_error),
    .ring_in_sel     (ring_in_sel),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data)
  );

endmodule
