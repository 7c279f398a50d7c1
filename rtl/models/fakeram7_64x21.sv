// ============================================================================
// fakeram7_64x21.sv
// Simulation model of the 64x21 single-port RAM
// ============================================================================

module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  localparam int WORDS = 64;
  localparam int WIDTH = 21;

  logic [WIDTH-1:0] memory [WORDS];

  // Named from the project root, where every simulation runs, because the
  // folder of the including file is not searched by Verilator
  `include "rtl/models/macro_faults.svh"

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------
  // The output holds its word through a write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (cell_faults) begin
          faulty_write(addr_in, wd_in, '1);
        end else begin
          memory[addr_in] <= wd_in;
        end
      end else if (cell_faults) begin
        rd_out <= faulty_read(addr_in);
      end else begin
        rd_out <= (memory[addr_in] | stuck_mask) & ~stuck_low_mask;
      end
    end
  end

endmodule
