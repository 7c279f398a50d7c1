// ============================================================================
// ctr_spill_c1_path.sv
// Spill path from column C1 to the stream port
// ============================================================================

module ctr_spill_c1_path
  import ctr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Partitions 2 and 3 through their first stages
  input  logic [1:0]             first_valid,
  input  logic [2*(RECORD_WIDTH+5)-1:0] first_data,
  input  logic [1:0]             first_empty,
  output logic [1:0]             first_credit,

  // Other streams of the final merge
  input  logic [4:0]             other_valid,
  input  logic [5*(RECORD_WIDTH+5)-1:0] other_data,
  input  logic [4:0]             other_empty,
  output logic [4:0]             other_credit,

  // Stream port and the scheduler's empty flag
  output logic                   spill_tvalid,
  input  logic                   spill_tready,
  output logic [127:0]           spill_tdata,
  output logic [31:0]            spill_beats,
  output logic                   spill_path_empty
);

  localparam int BEAT_WIDTH = RECORD_WIDTH + 5;

  logic                  column_valid;
  logic [BEAT_WIDTH-1:0] column_data;
  logic                  column_empty;
  logic                  column_credit;
  logic [4:0]            final_valid;
  logic [5*BEAT_WIDTH-1:0] final_data;
  logic [4:0]            final_empty;
  logic [4:0]            final_credit;

  // Column C1 as placed in the top
  ctr_spill_column #(
    .DEPTH   (4),
    .CREDITS (6)
  ) u_spill_column (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (first_valid),
    .in_data    (first_data),
    .in_empty   (first_empty),
    .in_credit  (first_credit),
    .out_valid  (column_valid),
    .out_data   (column_data),
    .out_credit (column_credit),
    .path_empty (column_empty)
  );

  ctr_spill_link #(
    .WIDTH (BEAT_WIDTH)
  ) u_spill_link_c1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (column_valid),
    .in_data    (column_data),
    .in_empty   (column_empty),
    .in_credit  (column_credit),
    .out_valid  (final_valid[1]),
    .out_data   (final_data[BEAT_WIDTH +: BEAT_WIDTH]),
    .out_empty  (final_empty[1]),
    .out_credit (final_credit[1])
  );

  // Input 1 comes from C1, the others straight from the ports
  always_comb begin
    final_valid[0]                     = other_valid[0];
    final_valid[4:2]                   = other_valid[4:2];
    final_data[0 +: BEAT_WIDTH]        = other_data[0 +: BEAT_WIDTH];
    final_data[2*BEAT_WIDTH +: 3*BEAT_WIDTH] = other_data[2*BEAT_WIDTH +: 3*BEAT_WIDTH];
    final_empty[0]                     = other_empty[0];
    final_empty[4:2]                   = other_empty[4:2];
  end

  assign other_credit = {final_credit[4:2], 1'b0, final_credit[0]};

  ctr_spill_final #(
    .INPUTS (5),
    .DEPTHS ({4'd4, 4'd4, 4'd4, 4'd6, 4'd8})
  ) u_spill_final (
    .clk          (clk),
    .rst_n        (rst_n),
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

endmodule
