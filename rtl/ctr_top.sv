// ============================================================================
// ctr_top.sv
// Top level of the tenant counter and meter bank
// ============================================================================

module ctr_top
  import ctr_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Update ports
  input  logic         upd0_valid,
  input  logic [51:0]  upd0_data,
  input  logic         upd1_valid,
  input  logic [51:0]  upd1_data,
  input  logic         upd2_valid,
  input  logic [51:0]  upd2_data,
  input  logic         upd3_valid,
  input  logic [51:0]  upd3_data,
  input  logic         upd4_valid,
  input  logic [51:0]  upd4_data,
  input  logic         upd5_valid,
  input  logic [51:0]  upd5_data,
  input  logic         upd6_valid,
  input  logic [51:0]  upd6_data,
  input  logic         upd7_valid,
  input  logic [51:0]  upd7_data,

  // Color ports
  output logic         color0_valid,
  output logic [1:0]   color0_value,
  output logic         color1_valid,
  output logic [1:0]   color1_value,
  output logic         color2_valid,
  output logic [1:0]   color2_value,
  output logic         color3_valid,
  output logic [1:0]   color3_value,
  output logic         color4_valid,
  output logic [1:0]   color4_value,
  output logic         color5_valid,
  output logic [1:0]   color5_value,
  output logic         color6_valid,
  output logic [1:0]   color6_value,
  output logic         color7_valid,
  output logic [1:0]   color7_value,

  // Spill stream
  output logic         spill_tvalid,
  input  logic         spill_tready,
  output logic [127:0] spill_tdata,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [19:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan and test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [109:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [109:0] scan_out,
  input  logic         bist_req,
  output logic         bist_ack
);

  localparam int LANES      = 4;
  localparam int PARTITIONS = 8;
  localparam int COLUMNS    = 5;
  localparam int BEAT_WIDTH = RECORD_WIDTH + 5;

  // Columns C0 to C2 hold two partitions each, C3 and C4 one
  function automatic int column_of(input int pipe);
    if (pipe < 6) begin
      return pipe / 2;
    end
    return pipe - 3;
  endfunction

  typedef struct packed {
    logic        resp;
    logic        write;
    logic        error;
    logic [2:0]  sel;
    logic [15:0] addr;
    logic [31:0] data;
  } ring_payload_t;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clock;
  logic apb_clock;

  ctr_clock_mux u_core_clock_mux (
    .select    (test_mode),
    .clock_0   (core_clk),
    .clock_1   (scan_clk),
    .clock_out (core_clock)
  );

  ctr_clock_mux u_apb_clock_mux (
    .select    (test_mode),
    .clock_0   (pclk),
    .clock_1   (scan_clk),
    .clock_out (apb_clock)
  );

  // --------------------------------------------------------------------------
  // Core reset distribution
  // --------------------------------------------------------------------------
  logic               core_reset_synced_n;
  logic               reset_root_n;
  logic [COLUMNS-1:0] reset_column_n;
  logic               reset_west_n;
  logic               reset_east_n;

  ctr_reset_sync u_core_reset_sync (
    .clock         (core_clock),
    .reset_n_async (core_rst_n),
    .reset_n       (core_reset_synced_n)
  );

  // The second stage is copied per column and per margin, and every copy
  // releases on the same edge, so a port register never leaves reset ahead
  // of the partition it feeds.
  always_ff @(posedge core_clock) begin
    reset_root_n   <= core_reset_synced_n;
    reset_column_n <= {COLUMNS{reset_root_n}};
    reset_west_n   <= reset_root_n;
    reset_east_n   <= reset_root_n;
  end

  // --------------------------------------------------------------------------
  // Update port registers
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] update_valid_pin;
  logic [51:0]           update_data_pin [PARTITIONS];
  logic [PARTITIONS-1:0] update_valid;
  logic [51:0]           update_data [PARTITIONS];

  assign update_valid_pin = {upd7_valid, upd6_valid, upd5_valid, upd4_valid,
                             upd3_valid, upd2_valid, upd1_valid, upd0_valid};
  assign update_data_pin[0] = upd0_data;
  assign update_data_pin[1] = upd1_data;
  assign update_data_pin[2] = upd2_data;
  assign update_data_pin[3] = upd3_data;
  assign update_data_pin[4] = upd4_data;
  assign update_data_pin[5] = upd5_data;
  assign update_data_pin[6] = upd6_data;
  assign update_data_pin[7] = upd7_data;

  always_ff @(posedge core_clock) begin
    for (int pipe = 0; pipe < PARTITIONS; pipe++) begin
      if (!reset_column_n[column_of(pipe)]) begin
        update_valid[pipe] <= 1'b0;
      end
      else begin
        update_valid[pipe] <= update_valid_pin[pipe];
      end
    end
  end

  always_ff @(posedge core_clock) begin
    update_data <= update_data_pin;
  end

  // --------------------------------------------------------------------------
  // Color port registers
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] part_color_valid;
  logic [1:0]            part_color_value [PARTITIONS];
  logic [PARTITIONS-1:0] color_valid;
  logic [1:0]            color_value [PARTITIONS];

  always_ff @(posedge core_clock) begin
    for (int pipe = 0; pipe < PARTITIONS; pipe++) begin
      if (!reset_column_n[column_of(pipe)]) begin
        color_valid[pipe] <= 1'b0;
        color_value[pipe] <= 2'd0;
      end
      else begin
        color_valid[pipe] <= part_color_valid[pipe];
        color_value[pipe] <= part_color_value[pipe];
      end
    end
  end

  assign color0_valid = color_valid[0];
  assign color1_valid = color_valid[1];
  assign color2_valid = color_valid[2];
  assign color3_valid = color_valid[3];
  assign color4_valid = color_valid[4];
  assign color5_valid = color_valid[5];
  assign color6_valid = color_valid[6];
  assign color7_valid = color_valid[7];
  assign color0_value = color_value[0];
  assign color1_value = color_value[1];
  assign color2_value = color_value[2];
  assign color3_value = color_value[3];
  assign color4_value = color_value[4];
  assign color5_value = color_value[5];
  assign color6_value = color_value[6];
  assign color7_value = color_value[7];

  // --------------------------------------------------------------------------
  // Register ring channel registers
  // --------------------------------------------------------------------------
  logic                  head_out_valid;
  ring_payload_t         head_out;
  logic                  head_in_valid;
  ring_payload_t         head_in;
  logic [PARTITIONS-1:0] ring_source_valid;
  ring_payload_t         ring_source [PARTITIONS];
  logic [PARTITIONS-1:0] ring_part_in_valid;
  ring_payload_t         ring_part_in [PARTITIONS];
  logic [PARTITIONS-1:0] ring_part_out_valid;
  ring_payload_t         ring_part_out [PARTITIONS];
  logic [2:0]            ring_return_valid;
  ring_payload_t         ring_return [3];

  assign ring_source_valid = {ring_part_out_valid[PARTITIONS-2:0], head_out_valid};
  assign ring_source[0]    = head_out;
  for (genvar pipe = 1; pipe < PARTITIONS; pipe++) begin : g_ring_source
    assign ring_source[pipe] = ring_part_out[pipe-1];
  end

  // One register in the channel ahead of every partition
  always_ff @(posedge core_clock) begin
    for (int pipe = 0; pipe < PARTITIONS; pipe++) begin
      if (!reset_column_n[column_of(pipe)]) begin
        ring_part_in_valid[pipe] <= 1'b0;
      end
      else begin
        ring_part_in_valid[pipe] <= ring_source_valid[pipe];
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int pipe = 0; pipe < PARTITIONS; pipe++) begin
      if (ring_source_valid[pipe]) begin
        ring_part_in[pipe] <= ring_source[pipe];
      end
    end
  end

  // Return from u_part7 to the head spans the die, so it gets three
  // registers (east margin, C2, west margin) instead of one.
  always_ff @(posedge core_clock) begin
    if (!reset_east_n) begin
      ring_return_valid[0] <= 1'b0;
    end
    else begin
      ring_return_valid[0] <= ring_part_out_valid[PARTITIONS-1];
    end
    if (!reset_column_n[2]) begin
      ring_return_valid[1] <= 1'b0;
    end
    else begin
      ring_return_valid[1] <= ring_return_valid[0];
    end
    if (!reset_west_n) begin
      ring_return_valid[2] <= 1'b0;
    end
    else begin
      ring_return_valid[2] <= ring_return_valid[1];
    end
  end

  always_ff @(posedge core_clock) begin
    if (ring_part_out_valid[PARTITIONS-1]) begin
      ring_return[0] <= ring_part_out[PARTITIONS-1];
    end
    if (ring_return_valid[0]) begin
      ring_return[1] <= ring_return[0];
    end
    if (ring_return_valid[1]) begin
      ring_return[2] <= ring_return[1];
    end
  end

  assign head_in_valid = ring_return_valid[2];
  assign head_in       = ring_return[2];

  // --------------------------------------------------------------------------
  // Memory test control, registered per column
  // --------------------------------------------------------------------------
  logic                  scheduler_bist_mode;
  logic                  scheduler_bist_start;
  logic                  scheduler_bist_ack;
  logic [PARTITIONS-1:0] part_bist_done;
  logic [COLUMNS-1:0]    bist_mode_column;
  logic [COLUMNS-1:0]    bist_start_column;
  logic [COLUMNS-1:0]    all_done_column;
  logic [COLUMNS-1:0]    any_done_column;
  logic [COLUMNS-1:0]    column_all_done;
  logic [COLUMNS-1:0]    column_any_done;
  logic [COLUMNS-1:0]    bist_mode_source;
  logic [COLUMNS-1:0]    bist_start_source;
  logic [COLUMNS-1:0]    all_done_source;
  logic [COLUMNS-1:0]    any_done_source;

  assign column_all_done = {part_bist_done[7],
                            part_bist_done[6],
                            &part_bist_done[5:4],
                            &part_bist_done[3:2],
                            &part_bist_done[1:0]};
  assign column_any_done = {part_bist_done[7],
                            part_bist_done[6],
                            |part_bist_done[5:4],
                            |part_bist_done[3:2],
                            |part_bist_done[1:0]};

  // Controls run west from the scheduler and results gather east towards
  // it, one column per cycle.
  assign bist_mode_source  = {scheduler_bist_mode, bist_mode_column[COLUMNS-1:1]};
  assign bist_start_source = {scheduler_bist_start, bist_start_column[COLUMNS-1:1]};
  assign all_done_source   = column_all_done & {all_done_column[COLUMNS-2:0], 1'b1};
  assign any_done_source   = column_any_done | {any_done_column[COLUMNS-2:0], 1'b0};

  always_ff @(posedge core_clock) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (!reset_column_n[column]) begin
        bist_mode_column[column]  <= 1'b0;
        bist_start_column[column] <= 1'b0;
        all_done_column[column]   <= 1'b0;
        any_done_column[column]   <= 1'b0;
      end
      else begin
        bist_mode_column[column]  <= bist_mode_source[column];
        bist_start_column[column] <= bist_start_source[column];
        all_done_column[column]   <= all_done_source[column];
        any_done_column[column]   <= any_done_source[column];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [LANES-1:0]              part_spill_valid  [PARTITIONS];
  logic [RECORD_WIDTH*LANES-1:0] part_spill_data   [PARTITIONS];
  logic [LANES-1:0]              part_spill_credit [PARTITIONS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]                   part_scan_out     [PARTITIONS];
  /* verilator lint_on UNUSEDSIGNAL */

  ctr_part u_part0 (
    .clk            (core_clock),
    .rst_n          (reset_column_n[0]),
    .upd_valid      (update_valid[0]),
    .upd_data       (update_data[0]),
    .color_valid    (part_color_valid[0]),
    .color_value    (part_color_value[0]),
    .spill_valid    (part_spill_valid[0]),
    .spill_data     (part_spill_data[0]),
    .spill_credit   (part_spill_credit[0]),
    .ring_in_valid  (ring_part_in_valid[0]),
    .ring_in_resp   (ring_part_in[0].resp),
    .ring_in_write  (ring_part_in[0].write),
    .ring_in_error  (ring_part_in[0].error),
    .ring_in_sel    (ring_part_in[0].sel),
    .ring_in_addr   (ring_part_in[0].addr),
    .ring_in_data   (ring_part_in[0].data),
    .ring_out_valid (ring_part_out_valid[0]),
    .ring_out_resp  (ring_part_out[0].resp),
    .ring_out_write (ring_part_out[0].write),
    .ring_out_error (ring_part_out[0].error),
    .ring_out_sel   (ring_part_out[0].sel),
    .ring_out_addr  (ring_part_out[0].addr),
    .ring_out_data  (ring_part_out[0].data),
    .bist_mode      (bist_mode_column[0]),
    .bist_start     (bist_start_column[0]),
    .bist_done      (part_bist_done[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[25:14]),
    .scan_out       (part_scan_out[0])
  );

  ctr_part u_part1 (
    .clk            (core_clock),
    .rst_n          (reset_column_n[0]),
    .upd_valid      (update_valid[1]),
    .upd_data       (update_data[1]),
    .color_valid    (part_color_valid[1]),
    .color_value    (part_color_value[1]),
    .spill_valid    (part_spill_valid[1]),
    .spill_data     (part_spill_data[1]),
    .spill_credit   (part_spill_credit[1]),
    .ring_in_valid  (ring_part_in_valid[1]),
    .ring_in_resp   (ring_part_in[1].resp),
    .ring_in_write  (ring_part_in[1].write),
    .ring_in_error  (ring_part_in[1].error),
    .ring_in_sel    (ring_part_in[1].sel),
    .ring_in_addr   (ring_part_in[1].addr),
    .ring_in_data   (ring_part_in[1].data),
    .ring_out_valid (ring_part_out_valid[1]),
    .ring_out_resp  (ring_part_out[1].resp),
    .ring_out_write (ring_part_out[1].write),
    .ring_out_error (ring_part_out[1].error),
    .ring_out_sel   (ring_part_out[1].sel),
    .ring_out_addr  (ring_part_out[1].addr),
    .ring_out_data  (ring_part_out[1].data),
    .bist_mode      (bist_mode_column[0]),
    .bist_start     (bist_start_column[0]),
    .bist_done      (part_bist_done[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[37:26]),
    .scan_out       (part_scan_out[1])
  );

  ctr_part u_part2 (
    .clk            (core_clock),
    .rst_n          (reset_column_n[1]),
    .upd_valid      (update_valid[2]),
    .upd_data       (update_data[2]),
    .color_valid    (part_color_valid[2]),
    .color_value    (part_color_value[2]),
    .spill_valid    (part_spill_valid[2]),
    .spill_data     (part_spill_data[2]),
    .spill_credit   (part_spill_credit[2]),
    .ring_in_valid  (ring_part_in_valid[2]),
    .ring_in_resp   (ring_part_in[2].resp),
    .ring_in_write  (ring_part_in[2].write),
    .ring_in_error  (ring_part_in[2].error),
    .ring_in_sel    (ring_part_in[2].sel),
    .ring_in_addr   (ring_part_in[2].addr),
    .ring_in_data   (ring_part_in[2].data),
    .ring_out_valid (ring_part_out_valid[2]),
    .ring_out_resp  (ring_part_out[2].resp),
    .ring_out_write (ring_part_out[2].write),
    .ring_out_error (ring_part_out[2].error),
    .ring_out_sel   (ring_part_out[2].sel),
    .ring_out_addr  (ring_part_out[2].addr),
    .ring_out_data  (ring_part_out[2].data),
    .bist_mode      (bist_mode_column[1]),
    .bist_start     (bist_start_column[1]),
    .bist_done      (part_bist_done[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[49:38]),
    .scan_out       (part_scan_out[2])
  );

  ctr_part u_part3 (
    .clk            (core_clock),
    .rst_n          (reset_column_n[1]),
    .upd_valid      (update_valid[3]),
    .upd_data       (update_data[3]),
    .color_valid    (part_color_valid[3]),
    .color_value    (part_color_value[3]),
    .spill_valid    (part_spill_valid[3]),
    .spill_data     (part_spill_data[3]),
    .spill_credit   (part_spill_credit[3]),
    .ring_in_valid  (ring_part_in_valid[3]),
    .ring_in_resp   (ring_part_in[3].resp),
    .ring_in_write  (ring_part_in[3].write),
    .ring_in_error  (ring_part_in[3].error),
    .ring_in_sel    (ring_part_in[3].sel),
    .ring_in_addr   (ring_part_in[3].addr),
    .ring_in_data   (ring_part_in[3].data),
    .ring_out_valid (ring_part_out_valid[3]),
    .ring_out_resp  (ring_part_out[3].resp),
    .ring_out_write (ring_part_out[3].write),
    .ring_out_error (ring_part_out[3].error),
    .ring_out_sel   (ring_part_out[3].sel),
    .ring_out_addr  (ring_part_out[3].addr),
    .ring_out_data  (ring_part_out[3].data),
    .bist_mode      (bist_mode_column[1]),
    .bist_start     (bist_start_column[1]),
    .bist_done      (part_bist_done[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[61:50]),
    .scan_out       (part_scan_out[3])
  );

  ctr_part u_part4 (
    .clk            (core_clock),
    .rst_n          (reset_column_n[2]),
    .upd_valid      (update_valid[4]),
    .upd_data       (update_data[4]),
    .color_valid    (part_color_valid[4]),
    .color_value    (part_color_value[4]),
    .spill_valid    (part_spill_valid[4]),
    .spill_data     (part_spill_data[4]),
    .spill_credit   (part_spill_credit[4]),
    .ring_in_valid  (ring_part_in_valid[4]),
    .ring_in_resp   (ring_part_in[4].resp),
    .ring_in_write  (ring_part_in[4].write),
    .ring_in_error  (ring_part_in[4].error),
    .ring_in_sel    (ring_part_in[4].sel),
    .ring_in_addr   (ring_part_in[4].addr),
    .ring_in_data   (ring_part_in[4].data),
    .ring_out_valid (ring_part_out_valid[4]),
    .ring_out_resp  (ring_part_out[4].resp),
    .ring_out_write (ring_part_out[4].write),
    .ring_out_error (ring_part_out[4].error),
    .ring_out_sel   (ring_part_out[4].sel),
    .ring_out_addr  (ring_part_out[4].addr),
    .ring_out_data  (ring_part_out[4].data),
    .bist_mode      (bist_mode_column[2]),
    .bist_start     (bist_start_column[2]),
    .bist_done      (part_bist_done[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[73:62]),
    .scan_out       (part_scan_out[4])
  );

  ctr_part u_part5 (
    .clk            (core_clock),
    .rst_n          (reset_column_n[2]),
    .upd_valid      (update_valid[5]),
    .upd_data       (update_data[5]),
    .color_valid    (part_color_valid[5]),
    .color_value    (part_color_value[5]),
    .spill_valid    (part_spill_valid[5]),
    .spill_data     (part_spill_data[5]),
    .spill_credit   (part_spill_credit[5]),
    .ring_in_valid  (ring_part_in_valid[5]),
    .ring_in_resp   (ring_part_in[5].resp),
    .ring_in_write  (ring_part_in[5].write),
    .ring_in_error  (ring_part_in[5].error),
    .ring_in_sel    (ring_part_in[5].sel),
    .ring_in_addr   (ring_part_in[5].addr),
    .ring_in_data   (ring_part_in[5].data),
    .ring_out_valid (ring_part_out_valid[5]),
    .ring_out_resp  (ring_part_out[5].resp),
    .ring_out_write (ring_part_out[5].write),
    .ring_out_error (ring_part_out[5].error),
    .ring_out_sel   (ring_part_out[5].sel),
    .ring_out_addr  (ring_part_out[5].addr),
    .ring_out_data  (ring_part_out[5].data),
    .bist_mode      (bist_mode_column[2]),
    .bist_start     (bist_start_column[2]),
    .bist_done      (part_bist_done[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[85:74]),
    .scan_out       (part_scan_out[5])
  );

  ctr_part u_part6 (
    .clk            (core_clock),
    .rst_n          (reset_column_n[3]),
    .upd_valid      (update_valid[6]),
    .upd_data       (update_data[6]),
    .color_valid    (part_color_valid[6]),
    .color_value    (part_color_value[6]),
    .spill_valid    (part_spill_valid[6]),
    .spill_data     (part_spill_data[6]),
    .spill_credit   (part_spill_credit[6]),
    .ring_in_valid  (ring_part_in_valid[6]),
    .ring_in_resp   (ring_part_in[6].resp),
    .ring_in_write  (ring_part_in[6].write),
    .ring_in_error  (ring_part_in[6].error),
    .ring_in_sel    (ring_part_in[6].sel),
    .ring_in_addr   (ring_part_in[6].addr),
    .ring_in_data   (ring_part_in[6].data),
    .ring_out_valid (ring_part_out_valid[6]),
    .ring_out_resp  (ring_part_out[6].resp),
    .ring_out_write (ring_part_out[6].write),
    .ring_out_error (ring_part_out[6].error),
    .ring_out_sel   (ring_part_out[6].sel),
    .ring_out_addr  (ring_part_out[6].addr),
    .ring_out_data  (ring_part_out[6].data),
    .bist_mode      (bist_mode_column[3]),
    .bist_start     (bist_start_column[3]),
    .bist_done      (part_bist_done[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[97:86]),
    .scan_out       (part_scan_out[6])
  );

  ctr_part u_part7 (
    .clk            (core_clock),
    .rst_n          (reset_column_n[4]),
    .upd_valid      (update_valid[7]),
    .upd_data       (update_data[7]),
    .color_valid    (part_color_valid[7]),
    .color_value    (part_color_value[7]),
    .spill_valid    (part_spill_valid[7]),
    .spill_data     (part_spill_data[7]),
    .spill_credit   (part_spill_credit[7]),
    .ring_in_valid  (ring_part_in_valid[7]),
    .ring_in_resp   (ring_part_in[7].resp),
    .ring_in_write  (ring_part_in[7].write),
    .ring_in_error  (ring_part_in[7].error),
    .ring_in_sel    (ring_part_in[7].sel),
    .ring_in_addr   (ring_part_in[7].addr),
    .ring_in_data   (ring_part_in[7].data),
    .ring_out_valid (ring_part_out_valid[7]),
    .ring_out_resp  (ring_part_out[7].resp),
    .ring_out_write (ring_part_out[7].write),
    .ring_out_error (ring_part_out[7].error),
    .ring_out_sel   (ring_part_out[7].sel),
    .ring_out_addr  (ring_part_out[7].addr),
    .ring_out_data  (ring_part_out[7].data),
    .bist_mode      (bist_mode_column[4]),
    .bist_start     (bist_start_column[4]),
    .bist_done      (part_bist_done[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[109:98]),
    .scan_out       (part_scan_out[7])
  );

  // --------------------------------------------------------------------------
  // Spill merge
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] first_valid;
  logic [BEAT_WIDTH-1:0] first_data [PARTITIONS];
  logic [PARTITIONS-1:0] first_empty;
  logic [PARTITIONS-1:0] first_credit;
  logic [2:0]            column_valid;
  logic [BEAT_WIDTH-1:0] column_data [3];
  logic [2:0]            column_empty;
  logic [2:0]            column_credit;
  logic [1:0]            column_in_credit [3];
  logic                  link_west_valid;
  logic [BEAT_WIDTH-1:0] link_west_data;
  logic                  link_west_empty;
  logic                  link_west_credit;
  logic [4:0]              final_valid;
  logic [5*BEAT_WIDTH-1:0] final_data;
  logic [4:0]              final_empty;
  logic [4:0]              final_credit;
  logic                    spill_path_empty;
  logic [31:0]             spill_beats;

  // First stage in the channel beside each partition's spill pins
  for (genvar pipe = 0; pipe < PARTITIONS; pipe++) begin : g_spill_first
    ctr_spill_first #(
      .PIPE    (pipe),
      .LANES   (LANES),
      .CREDITS (4)
    ) u_spill_first (
      .clk          (core_clock),
      .rst_n        (reset_column_n[column_of(pipe)]),
      .spill_valid  (part_spill_valid[pipe]),
      .spill_data   (part_spill_data[pipe]),
      .spill_credit (part_spill_credit[pipe]),
      .out_valid    (first_valid[pipe]),
      .out_data     (first_data[pipe]),
      .out_credit   (first_credit[pipe]),
      .path_empty   (first_empty[pipe])
    );
  end

  // Column stages C0 to C2, sized for the credit loop to the final merge
  for (genvar column = 0; column < 3; column++) begin : g_spill_column
    ctr_spill_column #(
      .DEPTH   (4),
      .CREDITS (8 - 2 * column)
    ) u_spill_column (
      .clk        (core_clock),
      .rst_n      (reset_column_n[column]),
      .in_valid   (first_valid[2*column +: 2]),
      .in_data    ({first_data[2*column+1], first_data[2*column]}),
      .in_empty   (first_empty[2*column +: 2]),
      .in_credit  (column_in_credit[column]),
      .out_valid  (column_valid[column]),
      .out_data   (column_data[column]),
      .out_credit (column_credit[column]),
      .path_empty (column_empty[column])
    );

    assign first_credit[2*column]   = column_in_credit[column][0];
    assign first_credit[2*column+1] = column_in_credit[column][1];
  end

  // C0 reaches the final merge through two repeater stages and C1 through
  // one, and every other stream is near enough to go direct.
  ctr_spill_link #(
    .WIDTH (BEAT_WIDTH)
  ) u_spill_link_c0_west (
    .clk        (core_clock),
    .rst_n      (reset_column_n[1]),
    .in_valid   (column_valid[0]),
    .in_data    (column_data[0]),
    .in_empty   (column_empty[0]),
    .in_credit  (column_credit[0]),
    .out_valid  (link_west_valid),
    .out_data   (link_west_data),
    .out_empty  (link_west_empty),
    .out_credit (link_west_credit)
  );

  ctr_spill_link #(
    .WIDTH (BEAT_WIDTH)
  ) u_spill_link_c0_east (
    .clk        (core_clock),
    .rst_n      (reset_column_n[2]),
    .in_valid   (link_west_valid),
    .in_data    (link_west_data),
    .in_empty   (link_west_empty),
    .in_credit  (link_west_credit),
    .out_valid  (final_valid[0]),
    .out_data   (final_data[0 +: BEAT_WIDTH]),
    .out_empty  (final_empty[0]),
    .out_credit (final_credit[0])
  );

  ctr_spill_link #(
    .WIDTH (BEAT_WIDTH)
  ) u_spill_link_c1 (
    .clk        (core_clock),
    .rst_n      (reset_column_n[2]),
    .in_valid   (column_valid[1]),
    .in_data    (column_data[1]),
    .in_empty   (column_empty[1]),
    .in_credit  (column_credit[1]),
    .out_valid  (final_valid[1]),
    .out_data   (final_data[BEAT_WIDTH +: BEAT_WIDTH]),
    .out_empty  (final_empty[1]),
    .out_credit (final_credit[1])
  );

  assign final_valid[2]                         = column_valid[2];
  assign final_data[2*BEAT_WIDTH +: BEAT_WIDTH] = column_data[2];
  assign final_empty[2]                         = column_empty[2];
  assign column_credit[2]                       = final_credit[2];

  assign final_valid[4:3]                       = first_valid[7:6];
  assign final_data[3*BEAT_WIDTH +: BEAT_WIDTH] = first_data[6];
  assign final_data[4*BEAT_WIDTH +: BEAT_WIDTH] = first_data[7];
  assign final_empty[4:3]                       = first_empty[7:6];
  assign first_credit[7:6]                      = final_credit[4:3];

  // Each input buffer holds one credit loop, four cycles plus two per repeater
  ctr_spill_final #(
    .INPUTS (5),
    .DEPTHS ({4'd4, 4'd4, 4'd4, 4'd6, 4'd8})
  ) u_spill_final (
    .clk          (core_clock),
    .rst_n        (reset_east_n),
    .in_valid     (final_valid),
    .in_data      (final_data),
    .in_empty     (final_empty),
    .in_credit    (final_credit),
    .spill_tvalid (spill_tvalid),
    .spill_tready (spill_tready),
    .spill_tdata  (spill_tdata),
    .spill_beats  (spill_beats),
    .path_empty   (spill_path_empty)
  );

  // --------------------------------------------------------------------------
  // Memory test scheduler
  // --------------------------------------------------------------------------
  logic [2:0]  bist_status;
  logic [31:0] bist_cycles;
  logic [2:0]  bist_ack_stage;

  ctr_bist_scheduler u_bist_scheduler (
    .clk         (core_clock),
    .rst_n       (reset_east_n),
    .bist_req    (bist_req),
    .all_done    (all_done_column[COLUMNS-1]),
    .any_done    (any_done_column[COLUMNS-1]),
    .spill_empty (spill_path_empty),
    .bist_mode   (scheduler_bist_mode),
    .bist_start  (scheduler_bist_start),
    .bist_ack    (scheduler_bist_ack),
    .bist_status (bist_status),
    .bist_cycles (bist_cycles)
  );

  // --------------------------------------------------------------------------
  // East to west repeaters
  // --------------------------------------------------------------------------
  // The acknowledge and the top register values cross from the east margin
  // to the west pins and bridge through three registers (C3, C1, west).
  logic [66:0] status_stage [3];

  always_ff @(posedge core_clock) begin
    if (!reset_column_n[3]) begin
      bist_ack_stage[0] <= 1'b0;
      status_stage[0]   <= '0;
    end
    else begin
      bist_ack_stage[0] <= scheduler_bist_ack;
      status_stage[0]   <= {bist_status, bist_cycles, spill_beats};
    end
    if (!reset_column_n[1]) begin
      bist_ack_stage[1] <= 1'b0;
      status_stage[1]   <= '0;
    end
    else begin
      bist_ack_stage[1] <= bist_ack_stage[0];
      status_stage[1]   <= status_stage[0];
    end
    if (!reset_west_n) begin
      bist_ack_stage[2] <= 1'b0;
      status_stage[2]   <= '0;
    end
    else begin
      bist_ack_stage[2] <= bist_ack_stage[1];
      status_stage[2]   <= status_stage[1];
    end
  end

  assign bist_ack = bist_ack_stage[2];

  // --------------------------------------------------------------------------
  // APB bridge and ring head
  // --------------------------------------------------------------------------
  ctr_apb_bridge #(
    .LANES      (LANES),
    .PARTITIONS (PARTITIONS)
  ) u_apb_bridge (
    .apb_clock          (apb_clock),
    .apb_reset_n_async  (presetn),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .core_clock         (core_clock),
    .core_reset_n_async (core_rst_n),
    .core_reset_n       (reset_west_n),
    .bist_status        (status_stage[2][66:64]),
    .bist_cycles        (status_stage[2][63:32]),
    .spill_beats        (status_stage[2][31:0]),
    .ring_out_valid     (head_out_valid),
    .ring_out_resp      (head_out.resp),
    .ring_out_write     (head_out.write),
    .ring_out_error     (head_out.error),
    .ring_out_sel       (head_out.sel),
    .ring_out_addr      (head_out.addr),
    .ring_out_data      (head_out.data),
    .ring_in_valid      (head_in_valid),
    .ring_in_resp       (head_in.resp),
    .ring_in_write      (head_in.write),
    .ring_in_error      (head_in.error),
    .ring_in_sel        (head_in.sel),
    .ring_in_addr       (head_in.addr),
    .ring_in_data       (head_in.data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The partitions' chain ends pass to the pins only under test_mode, so the
  // scan outputs stay quiet in functional use instead of toggling with
  // functional data across the die. The top's own chains, bits 13 to 0, are
  // tied low until they are stitched.
  logic [8*12-1:0] part_scan_chains;

  assign part_scan_chains = {part_scan_out[7], part_scan_out[6], part_scan_out[5], part_scan_out[4],
                             part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};
  assign scan_out         = {part_scan_chains & {8*12{test_mode}}, 14'd0};

endmodule
