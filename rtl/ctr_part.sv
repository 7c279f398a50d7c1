// ============================================================================
// ctr_part.sv
// Counter and meter partition for one pipe
// ============================================================================

module ctr_part
  import ctr_pkg::*;
#(
  parameter int COUNTER_LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Update port
  input  logic                                  upd_valid,
  input  logic [UPDATE_WIDTH-1:0]               upd_data,
  output logic                                  color_valid,
  output logic [1:0]                            color_value,

  // Spill queue heads
  output logic [COUNTER_LANES-1:0]              spill_valid,
  output logic [RECORD_WIDTH*COUNTER_LANES-1:0] spill_data,
  input  logic [COUNTER_LANES-1:0]              spill_credit,

  // Register ring
  input  logic                                  ring_in_valid,
  input  logic                                  ring_in_resp,
  input  logic                                  ring_in_write,
  input  logic                                  ring_in_error,
  input  logic [2:0]                            ring_in_sel,
  input  logic [15:0]                           ring_in_addr,
  input  logic [31:0]                           ring_in_data,
  output logic                                  ring_out_valid,
  output logic                                  ring_out_resp,
  output logic                                  ring_out_write,
  output logic                                  ring_out_error,
  output logic [2:0]                            ring_out_sel,
  output logic [15:0]                           ring_out_addr,
  output logic [31:0]                           ring_out_data,

  // Memory test control
  input  logic                                  bist_mode,
  input  logic                                  bist_start,
  output logic                                  bist_done,

  // Scan, connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [11:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]                           scan_out
);

  localparam int LANES = COUNTER_LANES;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  // The reset pin is registered like every other input, so its fanout to
  // every flop gets a whole cycle. The partition leaves reset one edge after
  // the pin releases, the edge at which an update accepted at the top's port
  // register reaches stage I.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------
  logic                    bist_mode_q;
  logic                    bist_start_q;
  logic [LANES-1:0]        spill_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_mode_q    <= 1'b0;
      bist_start_q   <= 1'b0;
      spill_credit_q <= '0;
    end
    else begin
      bist_mode_q    <= bist_mode;
      bist_start_q   <= bist_start;
      spill_credit_q <= spill_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Refusal and maintenance enable
  // --------------------------------------------------------------------------
  logic init_busy;
  logic sequence_active;
  logic refuse;
  logic maint_enable;

  assign refuse = init_busy || bist_mode_q || sequence_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      maint_enable <= 1'b0;
    end
    else begin
      maint_enable <= !refuse;
    end
  end

  // --------------------------------------------------------------------------
  // Stage I register
  // --------------------------------------------------------------------------
  logic                    i_valid;
  logic                    i_update;
  logic                    i_refused;
  logic                    i_host_slot;
  logic [UPDATE_WIDTH-1:0] i_data;

  // Reset and refusal are folded into operands taken from flops, so the
  // update valid pin only selects or gates into each stage I flop.
  logic accept;
  logic reject;
  logic slot_same;
  logic slot_next;

  assign accept    = reset_n && !refuse;
  assign reject    = reset_n && refuse;
  assign slot_same = reset_n && i_host_slot;
  assign slot_next = reset_n && !i_host_slot;

  // The slot type of the newest idle cycle; the next idle is the other type
  always_ff @(posedge clk) begin
    i_valid     <= upd_valid && reset_n;
    i_update    <= upd_valid && accept;
    i_refused   <= upd_valid && reject;
    i_host_slot <= upd_valid ? slot_same : slot_next;
  end

  always_ff @(posedge clk) begin
    i_data <= upd_data;
  end

  // --------------------------------------------------------------------------
  // Region table flops, loaded with I
  // --------------------------------------------------------------------------
  logic                    region_request;
  logic                    region_request_write;
  logic [2:0]              region_request_lane;
  logic [5:0]              region_request_tenant;
  logic [20:0]             region_request_data;
  logic                    region_issued;
  logic [4:0]              host_region_read;
  logic [4:0]              host_region_write;
  logic                    host_region_ready;

  // Slots of absent lanes stay unconnected
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]              region_read;
  logic [4:0]              region_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]              region_address;
  logic [20:0]             region_write_data;
  logic [4:0][20:0]        region_entry;

  // Host access takes the next idle cycle; held back in the cycle it issues
  assign host_region_ready = region_request && maint_enable && !region_issued;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      host_region_read[lane]  = host_region_ready && !region_request_write && (region_request_lane == lane[2:0]);
      host_region_write[lane] = host_region_ready && region_request_write && (region_request_lane == lane[2:0]);
    end
  end

  logic [4:0] update_region_read;
  logic [4:0] host_region_read_reset;
  logic [4:0] host_region_write_reset;
  logic       host_region_issue;

  assign update_region_read      = {5{accept}};
  assign host_region_read_reset  = host_region_read & {5{reset_n}};
  assign host_region_write_reset = host_region_write & {5{reset_n}};
  assign host_region_issue       = host_region_ready && reset_n;

  always_ff @(posedge clk) begin
    region_read   <= upd_valid ? update_region_read : (host_region_read_reset | host_region_write_reset);
    region_write  <= upd_valid ? '0 : host_region_write_reset;
    region_issued <= upd_valid ? 1'b0 : host_region_issue;
  end

  // Address multiplexer straight from the pins
  always_ff @(posedge clk) begin
    if (upd_valid) begin
      region_address <= upd_data[TENANT_LSB +: 6];
    end
    else begin
      region_address <= region_request_tenant;
    end
  end

  always_ff @(posedge clk) begin
    region_write_data <= region_request_data;
  end

  // --------------------------------------------------------------------------
  // Memory test engine
  // --------------------------------------------------------------------------
  logic                    functional_quiet;
  logic                    test_request;
  logic                    init_request;
  logic                    test_select;
  logic                    test_complete;
  /* verilator lint_off UNUSEDSIGNAL */
  test_port_t [23:0]       bist_test;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]             bist_mismatch;
  logic [23:0]             result_tested;
  logic [23:0]             result_fail;
  logic [23:0][6:0]        result_address;

  ctr_bist #(
    .COUNTER_LANES    (LANES)
  ) u_bist (
    .clk              (clk),
    .rst_n            (reset_n),
    .functional_quiet (functional_quiet),
    .test_request     (test_request),
    .init_request     (init_request),
    .test_select      (test_select),
    .init_busy        (init_busy),
    .test_complete    (test_complete),
    .test             (bist_test),
    .test_mismatch    (bist_mismatch),
    .result_tested    (result_tested),
    .result_fail      (result_fail),
    .result_address   (result_address)
  );

  // --------------------------------------------------------------------------
  // Counter lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]        counter_request;
  logic                    counter_write;
  logic [8:0]              host_index;
  logic [63:0]             host_write_data;
  logic [LANES-1:0]        counter_done;
  logic [LANES-1:0][63:0]  counter_read_data;
  logic [LANES-1:0]        clear_push;
  logic [LANES-1:0][2:0]   clear_waiting;
  logic                    clear_flush;
  logic [LANES-1:0]        drain_start;
  logic [LANES-1:0]        drain_busy;
  logic [LANES-1:0][31:0]  lane_oor;
  logic [LANES-1:0][31:0]  lane_corrected;
  logic [LANES-1:0][31:0]  lane_uncorrectable;
  logic [LANES-1:0][31:0]  lane_uncorr_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]              uncorr_first_clear;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]        spill_idle;
  logic [LANES-1:0]        counter_busy;
  logic [LANES-1:0][4:0]   lane_mismatch;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_counter
    ctr_counter_lane #(
      .LANE                (lane)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (reset_n),
      .i_update            (i_update),
      .i_idle              (!i_valid),
      .i_host_slot         (i_host_slot),
      .maint_enable        (maint_enable),
      .i_data              (i_data),
      .region_read         (region_read[lane]),
      .region_write        (region_write[lane]),
      .region_address      (region_address),
      .region_write_data   (region_write_data),
      .region_entry        (region_entry[lane]),
      .host_request        (counter_request[lane]),
      .host_write          (counter_write),
      .host_index          (host_index),
      .host_write_data     (host_write_data),
      .host_done           (counter_done[lane]),
      .host_read_data      (counter_read_data[lane]),
      .clear_push          (clear_push[lane]),
      .clear_index         (host_index),
      .clear_waiting       (clear_waiting[lane]),
      .clear_flush         (clear_flush),
      .drain_start         (drain_start[lane]),
      .drain_busy          (drain_busy[lane]),
      .oor_count           (lane_oor[lane]),
      .corrected_count     (lane_corrected[lane]),
      .uncorrectable_count (lane_uncorrectable[lane]),
      .uncorr_first        (lane_uncorr_first[lane]),
      .uncorr_first_clear  (uncorr_first_clear[lane]),
      .spill_valid         (spill_valid[lane]),
      .spill_data          (spill_data[RECORD_WIDTH*lane +: RECORD_WIDTH]),
      .spill_credit        (spill_credit_q[lane]),
      .spill_idle          (spill_idle[lane]),
      .busy                (counter_busy[lane]),
      .test_select         (test_select),
      .test                ({bist_test[19+lane], bist_test[4*lane +: 4]}),
      .test_mismatch       (lane_mismatch[lane])
    );
  end

  // Absent lanes read as zero region entries
  if (LANES < 4) begin : g_absent
    assign region_entry[3:LANES] = '0;
  end

  // --------------------------------------------------------------------------
  // Meter lane
  // --------------------------------------------------------------------------
  logic                    meter_request;
  logic [1:0]              meter_op;
  logic                    meter_done;
  logic [63:0]             meter_read_data;
  logic [31:0]             meter_oor;
  logic [31:0]             meter_corrected;
  logic [31:0]             meter_uncorrectable;
  logic [31:0]             meter_uncorr_first;
  logic                    meter_busy;
  logic [3:0]              meter_mismatch;

  ctr_meter_lane u_meter (
    .clk                 (clk),
    .rst_n               (reset_n),
    .i_valid             (i_valid),
    .i_refused           (i_refused),
    .i_host_slot         (i_host_slot),
    .maint_enable        (maint_enable),
    .i_data              (i_data),
    .region_read         (region_read[4]),
    .region_write        (region_write[4]),
    .region_address      (region_address),
    .region_write_data   (region_write_data),
    .region_entry        (region_entry[4]),
    .host_request        (meter_request),
    .host_op             (meter_op),
    .host_index          (host_index[7:0]),
    .host_write_data     (host_write_data),
    .host_done           (meter_done),
    .host_read_data      (meter_read_data),
    .oor_count           (meter_oor),
    .corrected_count     (meter_corrected),
    .uncorrectable_count (meter_uncorrectable),
    .uncorr_first        (meter_uncorr_first),
    .uncorr_first_clear  (uncorr_first_clear[4]),
    .color_valid         (color_valid),
    .color_value         (color_value),
    .busy                (meter_busy),
    .test_select         (test_select),
    .test                ({bist_test[23], bist_test[18:16]}),
    .test_mismatch       (meter_mismatch)
  );

  // --------------------------------------------------------------------------
  // Event counters and test results by register numbering
  // --------------------------------------------------------------------------
  logic [4:0][31:0]        oor_count;
  logic [4:0][31:0]        corrected_count;
  logic [4:0][31:0]        uncorrectable_count;
  logic [4:0][31:0]        uncorr_first;

  always_comb begin
    oor_count           = '0;
    corrected_count     = '0;
    uncorrectable_count = '0;
    uncorr_first        = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      oor_count[lane]           = lane_oor[lane];
      corrected_count[lane]     = lane_corrected[lane];
      uncorrectable_count[lane] = lane_uncorrectable[lane];
      uncorr_first[lane]        = lane_uncorr_first[lane];
    end
    oor_count[4]           = meter_oor;
    corrected_count[4]     = meter_corrected;
    uncorrectable_count[4] = meter_uncorrectable;
    uncorr_first[4]        = meter_uncorr_first;
  end

  always_comb begin
    bist_mismatch = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bist_mismatch[4*lane +: 4] = lane_mismatch[lane][3:0];
      bist_mismatch[19+lane]     = lane_mismatch[lane][4];
    end
    bist_mismatch[18:16] = meter_mismatch[2:0];
    bist_mismatch[23]    = meter_mismatch[3];
  end

  // --------------------------------------------------------------------------
  // Register ring and register block
  // --------------------------------------------------------------------------
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        response_taken;

  ctr_ring_node u_ring (
    .clk             (clk),
    .rst_n           (reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_resp    (ring_in_resp),
    .ring_in_write   (ring_in_write),
    .ring_in_error   (ring_in_error),
    .ring_in_sel     (ring_in_sel),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_resp   (ring_out_resp),
    .ring_out_write  (ring_out_write),
    .ring_out_error  (ring_out_error),
    .ring_out_sel    (ring_out_sel),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .response_taken  (response_taken)
  );

  ctr_part_registers #(
    .COUNTER_LANES         (LANES)
  ) u_registers (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .response_valid        (response_valid),
    .response_error        (response_error),
    .response_data         (response_data),
    .response_taken        (response_taken),
    .maint_enable          (maint_enable),
    .functional_quiet      (functional_quiet),
    .init_busy             (init_busy),
    .bist_mode             (bist_mode_q),
    .bist_done             (bist_done),
    .clear_flush           (clear_flush),
    .refused               (i_refused),
    .region_request        (region_request),
    .region_request_write  (region_request_write),
    .region_request_lane   (region_request_lane),
    .region_request_tenant (region_request_tenant),
    .region_request_data   (region_request_data),
    .region_issued         (region_issued),
    .region_entry          (region_entry),
    .counter_request       (counter_request),
    .counter_write         (counter_write),
    .host_index            (host_index),
    .host_write_data       (host_write_data),
    .counter_done          (counter_done),
    .counter_read_data     (counter_read_data),
    .clear_push            (clear_push),
    .clear_waiting         (clear_waiting),
    .drain_start           (drain_start),
    .drain_busy            (drain_busy),
    .meter_request         (meter_request),
    .meter_op              (meter_op),
    .meter_done            (meter_done),
    .meter_read_data       (meter_read_data),
    .oor_count             (oor_count),
    .corrected_count       (corrected_count),
    .uncorrectable_count   (uncorrectable_count),
    .uncorr_first          (uncorr_first),
    .uncorr_first_clear    (uncorr_first_clear),
    .result_tested         (result_tested),
    .result_fail           (result_fail),
    .result_address        (result_address)
  );

  // --------------------------------------------------------------------------
  // Quiet detection
  // --------------------------------------------------------------------------
  // Lanes may decide an issue one cycle ahead from the enable, so the enable
  // must be low for two cycles before an empty pipeline counts as quiet.
  logic [1:0] maint_off_cycles;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      maint_off_cycles <= '0;
    end
    else if (maint_enable) begin
      maint_off_cycles <= '0;
    end
    else if (maint_off_cycles != 2'd3) begin
      maint_off_cycles <= maint_off_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      functional_quiet <= 1'b0;
    end
    else begin
      functional_quiet <= !maint_enable && (maint_off_cycles >= 2'd2) && (counter_busy == '0) && !meter_busy;
    end
  end

  // Waiting posted clears are dropped for as long as BIST mode is seen
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_flush <= 1'b0;
    end
    else begin
      clear_flush <= bist_mode_q;
    end
  end

  // --------------------------------------------------------------------------
  // BIST and init sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SEQUENCE_FUNCTIONAL,
    SEQUENCE_QUIESCE,
    SEQUENCE_TEST,
    SEQUENCE_DONE,
    SEQUENCE_INIT
  } sequence_t;

  sequence_t sequence_state;
  logic      init_seen;
  logic      spill_empty;

  assign spill_empty = &spill_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_state  <= SEQUENCE_FUNCTIONAL;
      sequence_active <= 1'b0;
      test_request    <= 1'b0;
      init_request    <= 1'b0;
      init_seen       <= 1'b0;
      bist_done       <= 1'b0;
    end
    else begin
      test_request <= 1'b0;
      init_request <= 1'b0;

      case (sequence_state)
        SEQUENCE_FUNCTIONAL: begin
          if (bist_mode_q) begin
            sequence_state <= SEQUENCE_QUIESCE;
          end
        end

        // Wait for the start and for every lane to empty its pipeline
        SEQUENCE_QUIESCE: begin
          if (!bist_mode_q && !bist_start_q) begin
            sequence_state <= SEQUENCE_FUNCTIONAL;
          end
          else if (bist_start_q && functional_quiet && !init_busy) begin
            test_request    <= 1'b1;
            sequence_active <= 1'b1;
            sequence_state  <= SEQUENCE_TEST;
          end
        end

        SEQUENCE_TEST: begin
          if (test_complete && spill_empty) begin
            bist_done      <= 1'b1;
            sequence_state <= SEQUENCE_DONE;
          end
        end

        SEQUENCE_DONE: begin
          if (!bist_start_q) begin
            init_request   <= 1'b1;
            init_seen      <= 1'b0;
            sequence_state <= SEQUENCE_INIT;
          end
        end

        // Done drops once the init pass has run and ended
        SEQUENCE_INIT: begin
          if (init_busy) begin
            init_seen <= 1'b1;
          end
          else if (init_seen) begin
            bist_done       <= 1'b0;
            sequence_active <= 1'b0;
            sequence_state  <= SEQUENCE_FUNCTIONAL;
          end
        end

        default: begin
          sequence_state <= SEQUENCE_FUNCTIONAL;
        end
      endcase
    end
  end

endmodule
