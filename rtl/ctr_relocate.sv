// ============================================================================
// ctr_relocate.sv
// Region table and relocation of the raw index
// ============================================================================

module ctr_relocate #(
  parameter int RAW_WIDTH = 13,
  parameter int LANE_SIZE = 512
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 region_read,         // table enable, host writes included
  input  logic                 region_write,
  input  logic [5:0]           region_address,
  input  logic [20:0]          region_write_data,
  input  logic [RAW_WIDTH-1:0] i_raw,
  output logic [20:0]          r2_entry,
  output logic [8:0]           x_index,
  output logic                 x_in_region,
  input  logic                 test_select,
  // Address bit 6 is unused: the test engine leaves a 64-word macro idle
  // while it is set.
  // verilator lint_off UNUSEDSIGNAL
  input  ctr_pkg::test_port_t  test,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 test_mismatch
);

  localparam int LOW_WIDTH  = (RAW_WIDTH < 9) ? RAW_WIDTH : 9;
  localparam int HIGH_WIDTH = RAW_WIDTH - LOW_WIDTH;

  logic [RAW_WIDTH-1:0] r1_raw;
  logic [RAW_WIDTH-1:0] r2_raw;
  logic [8:0]           base;
  logic [8:0]           limit;
  logic                 enable;
  logic                 base_parity_good;
  logic                 limit_parity_good;
  logic [9:0]           sum;
  logic [10:0]          room;
  logic                 within_limit;
  logic                 raw_high_zero;
  logic                 below_size;
  logic                 in_region;

  // --------------------------------------------------------------------------
  // Region table
  // --------------------------------------------------------------------------

  // The single-port macro needs one enable for both directions, so the read
  // and write flops are merged here in front of the collar.
  ctr_sram_1p_64x21 u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_select       (test_select),
    .enable            (region_read),
    .write_enable      (region_write),
    .address           (region_address),
    .write_data        (region_write_data),
    .read_data         (r2_entry),
    .test_enable       (test.read_enable),
    .test_write_enable (test.write_enable),
    .test_address      (test.address[5:0]),
    .test_data         (test.data),
    .test_compare      (test.compare),
    .test_expect       (test.expect_value),
    .test_mismatch     (test_mismatch)
  );

  // --------------------------------------------------------------------------
  // Raw index delay to R2
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    r1_raw <= i_raw;
    r2_raw <= r1_raw;
  end

  // --------------------------------------------------------------------------
  // Limit and parity checks
  // --------------------------------------------------------------------------
  assign base   = r2_entry[8:0];
  assign limit  = r2_entry[17:9];
  assign enable = r2_entry[18];

  assign base_parity_good  = ~^{r2_entry[19], r2_entry[8:0]};
  assign limit_parity_good = ~^{r2_entry[20], r2_entry[18:9]};

  // The limit is at most 511, so a raw index above 511 is out of region.
  // The check takes limit - base - raw in one three-input difference rather
  // than comparing the sum, which would chain two carries.
  assign sum  = 10'(base) + 10'(r2_raw[LOW_WIDTH-1:0]);
  assign room = 11'(limit) - 11'(base) - 11'(r2_raw[LOW_WIDTH-1:0]);

  assign within_limit = $signed(room) >= 0;

  generate
    if (HIGH_WIDTH > 0) begin : g_wide_raw
      assign raw_high_zero = r2_raw[RAW_WIDTH-1:LOW_WIDTH] == '0;
    end else begin : g_narrow_raw
      assign raw_high_zero = 1'b1;
    end
  endgenerate

  assign below_size = sum < 10'(LANE_SIZE);

  assign in_region = enable
                   & base_parity_good
                   & limit_parity_good
                   & raw_high_zero
                   & within_limit
                   & below_size;

  // --------------------------------------------------------------------------
  // X register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    x_index <= sum[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_in_region <= 1'b0;
    end else begin
      x_in_region <= in_region;
    end
  end

endmodule
