// ============================================================================
// ctr_sram_2p_128x64.sv
// 128x64 two-port macro with test collar
// ============================================================================

module ctr_sram_2p_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_select,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        test_read_enable,
  input  logic        test_write_enable,
  input  logic [6:0]  test_address,
  input  logic        test_data,
  input  logic        test_compare,
  input  logic        test_expect,
  output logic        test_mismatch
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // --------------------------------------------------------------------------
  // Collar
  // --------------------------------------------------------------------------
  assign macro_read_enable   = test_select ? test_read_enable  : read_enable;
  assign macro_read_address  = test_select ? test_address      : read_address;
  assign macro_write_enable  = test_select ? test_write_enable : write_enable;
  assign macro_write_address = test_select ? test_address      : write_address;
  assign macro_write_data    = test_select ? {64{test_data}}   : write_data;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // Loaded every cycle with no enable, so that nothing stands between the
  // macro pins and the flops; the macro holds its output between reads and
  // every reader takes the word in the cycle after its read.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // --------------------------------------------------------------------------
  // Comparator
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    test_mismatch <= test_compare && (read_data != {64{test_expect}});
  end

  // --------------------------------------------------------------------------
  // Collar select guard check
  // --------------------------------------------------------------------------
  logic       any_enable;
  logic       select_last;
  logic       select_changed;
  logic [3:0] enable_history;
  logic [2:0] change_history;
  logic [2:0] settle_count;

  assign any_enable     = read_enable || write_enable || test_read_enable || test_write_enable;
  assign select_changed = test_select != select_last;

  // Reset changes the select at once and empties every pipeline, so the
  // guard starts afresh when reset ends.
  always_ff @(posedge clk) begin
    select_last <= test_select;
    if (!rst_n) begin
      enable_history <= '0;
      change_history <= '0;
    end else begin
      enable_history <= {enable_history[2:0], any_enable};
      change_history <= {change_history[1:0], select_changed};
    end
  end

  // The check arms eight cycles after time zero, so that a random start
  // state cannot fire it before reset has acted.
  initial begin
    settle_count = '0;
  end

  always @(posedge clk) begin
    if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && settle_count == 3'd7 && select_changed) begin
      assert (enable_history == '0)
        else $error("%m: macro enabled in the 4 cycles before a collar select change");
    end
    if (rst_n && settle_count == 3'd7 && any_enable) begin
      assert (!select_changed && change_history == '0)
        else $error("%m: macro enabled in the 4 cycles after a collar select change");
    end
  end

endmodule
