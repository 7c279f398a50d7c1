// ============================================================================
// reset_x_check.sv
// Control outputs known after both resets from unknown state
// ============================================================================

`timescale 1ns/1ps

module reset_x_check;

  localparam real CORE_PERIOD_NS    = 0.69;
  localparam real APB_PERIOD_NS     = 10.0;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam int  RUN_CYCLES        = 400;
  localparam int  PARTITIONS        = 8;
  localparam int  SCAN_WIDTH        = 110;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                  core_clk;
  logic                  core_rst_n;
  logic [PARTITIONS-1:0] upd_valid;
  logic [51:0]           upd_data [PARTITIONS];
  logic [PARTITIONS-1:0] color_valid;
  logic [1:0]            color_value [PARTITIONS];
  logic                  spill_tvalid;
  logic                  spill_tready;
  logic [127:0]          spill_tdata;
  logic                  pclk;
  logic                  presetn;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [19:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  scan_clk;
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic                  bist_req;
  logic                  bist_ack;

  ctr_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .upd0_valid   (upd_valid[0]),
    .upd0_data    (upd_data[0]),
    .upd1_valid   (upd_valid[1]),
    .upd1_data    (upd_data[1]),
    .upd2_valid   (upd_valid[2]),
    .upd2_data    (upd_data[2]),
    .upd3_valid   (upd_valid[3]),
    .upd3_data    (upd_data[3]),
    .upd4_valid   (upd_valid[4]),
    .upd4_data    (upd_data[4]),
    .upd5_valid   (upd_valid[5]),
    .upd5_data    (upd_data[5]),
    .upd6_valid   (upd_valid[6]),
    .upd6_data    (upd_data[6]),
    .upd7_valid   (upd_valid[7]),
    .upd7_data    (upd_data[7]),
    .color0_valid (color_valid[0]),
    .color0_value (color_value[0]),
    .color1_valid (color_valid[1]),
    .color1_value (color_value[1]),
    .color2_valid (color_valid[2]),
    .color2_value (color_value[2]),
    .color3_valid (color_valid[3]),
    .color3_value (color_value[3]),
    .color4_valid (color_valid[4]),
    .color4_value (color_value[4]),
    .color5_valid (color_valid[5]),
    .color5_value (color_value[5]),
    .color6_valid (color_valid[6]),
    .color6_value (color_value[6]),
    .color7_valid (color_valid[7]),
    .color7_value (color_value[7]),
    .spill_tvalid (spill_tvalid),
    .spill_tready (spill_tready),
    .spill_tdata  (spill_tdata),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack)
  );

  // --------------------------------------------------------------------------
  // Clocks and idle inputs
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // The APB clock starts a third of a period late, so its edges never meet
  // the core clock's at time zero.
  initial begin
    pclk = 1'b0;
    #(APB_PERIOD_NS / 3.0);
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    upd_valid    = '0;
    for (int pipe = 0; pipe < PARTITIONS; pipe++) begin
      upd_data[pipe] = '0;
    end
    spill_tready = 1'b1;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    scan_clk     = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    bist_req     = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Resets at their minimum lengths
  // --------------------------------------------------------------------------
  logic core_released;
  logic apb_released;

  initial begin
    core_released = 1'b0;
    core_rst_n    = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    apb_released = 1'b0;
    presetn      = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn      = 1'b1;
    apb_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Control outputs must be known at every core clock sample once both
  // resets have ended. A data output may be unknown while its valid is low.
  int unsigned samples;
  int unsigned failures;
  string       failed_names [$];

  function automatic void record(input string name, input bit unknown);
    if (unknown) begin
      failures++;
      if (!(name inside {failed_names})) begin
        failed_names.push_back(name);
        $display("reset_x_check: %s unknown at %t", name, $realtime);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_released && apb_released) begin
      samples++;
      for (int pipe = 0; pipe < PARTITIONS; pipe++) begin
        record($sformatf("color%0d_valid", pipe), $isunknown(color_valid[pipe]));
        record($sformatf("color%0d_value", pipe), color_valid[pipe] === 1'b1 && $isunknown(color_value[pipe]));
      end
      record("spill_tvalid", $isunknown(spill_tvalid));
      record("spill_tdata", spill_tvalid === 1'b1 && $isunknown(spill_tdata));
      record("apb_pready", $isunknown(apb_pready));
      record("apb_pslverr", $isunknown(apb_pslverr));
      record("apb_prdata", apb_pready === 1'b1 && $isunknown(apb_prdata));
      record("bist_ack", $isunknown(bist_ack));

      // Scan outputs pass data only under test_mode
      record("scan_out", scan_out !== '0);
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 10);
    samples  = 0;
    failures = 0;
    wait (core_released && apb_released);
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    $display("reset_x_check: %0d samples over %0d core cycles after both resets, %0d unknown or wrong",
             samples, RUN_CYCLES, failures);
    if (samples == 0 || failures != 0) begin
      $display("RESET-X FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("RESET-X PASS");
    $finish;
  end

endmodule
