// ============================================================================
// ctr_part_bist_env.sv
// Partition 1 with the top's memory test sequencing
// ============================================================================

module ctr_part_bist_env
  import ctr_pkg::*;
#(
  // Column registers between the scheduler and the partition, 5 for the
  // partitions of column C0 down to 1 for that of column C4
  parameter int COLUMNS = 5
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Partition pins as in the top
  input  logic                           upd_valid,
  input  logic [UPDATE_WIDTH-1:0]        upd_data,
  output logic                           color_valid,
  output logic [1:0]                     color_value,
  output logic [3:0]                     spill_valid,
  output logic [RECORD_WIDTH*4-1:0]      spill_data,
  input  logic [3:0]                     spill_credit,
  input  logic                           ring_in_valid,
  input  logic                           ring_in_resp,
  input  logic                           ring_in_write,
  input  logic                           ring_in_error,
  input  logic [2:0]                     ring_in_sel,
  input  logic [15:0]                    ring_in_addr,
  input  logic [31:0]                    ring_in_data,
  output logic                           ring_out_valid,
  output logic                           ring_out_resp,
  output logic                           ring_out_write,
  output logic                           ring_out_error,
  output logic [2:0]                     ring_out_sel,
  output logic [15:0]                    ring_out_addr,
  output logic [31:0]                    ring_out_data,
  output logic                           bist_done,

  // Scheduler inputs; the other partitions and the spill path are free
  input  logic                           bist_req,
  input  logic                           others_all_done,
  input  logic                           others_any_done,
  input  logic                           spill_empty,
  output logic [2:0]                     bist_status,
  output logic [31:0]                    bist_cycles,
  output logic                           bist_ack
);

  logic               scheduler_bist_mode;
  logic               scheduler_bist_start;
  logic [COLUMNS-1:0] bist_mode_column;
  logic [COLUMNS-1:0] bist_start_column;
  logic [COLUMNS-1:0] done_column;

  // Scheduler
  ctr_bist_scheduler u_bist_scheduler (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_req    (bist_req),
    .all_done    (done_column[COLUMNS-1] & others_all_done),
    .any_done    (done_column[COLUMNS-1] | others_any_done),
    .spill_empty (spill_empty),
    .bist_mode   (scheduler_bist_mode),
    .bist_start  (scheduler_bist_start),
    .bist_ack    (bist_ack),
    .bist_status (bist_status),
    .bist_cycles (bist_cycles)
  );

  // Column registers between the scheduler and the partition, shifted
  // rather than sliced so that a single column also elaborates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_column  <= '0;
      bist_start_column <= '0;
      done_column       <= '0;
    end
    else begin
      bist_mode_column  <= COLUMNS'({scheduler_bist_mode, bist_mode_column} >> 1);
      bist_start_column <= COLUMNS'({scheduler_bist_start, bist_start_column} >> 1);
      done_column       <= COLUMNS'({done_column, bist_done});
    end
  end

  // Partition
  ctr_part u_part1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .color_valid    (color_valid),
    .color_value    (color_value),
    .spill_valid    (spill_valid),
    .spill_data     (spill_data),
    .spill_credit   (spill_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_error  (ring_in_error),
    .ring_in_sel    (ring_in_sel),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_error (ring_out_error),
    .ring_out_sel   (ring_out_sel),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .bist_mode      (bist_mode_column[0]),
    .bist_start     (bist_start_column[0]),
    .bist_done      (bist_done),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

endmodule
