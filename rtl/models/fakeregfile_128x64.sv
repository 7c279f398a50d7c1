// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 128;
  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [WORDS];

  // Named from the project root, where every simulation runs, because the
  // folder of the including file is not searched by Verilator
  `include "rtl/models/macro_faults.svh"

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  always @(posedge wclk) begin
    if (wen_in) begin
      if (cell_faults) begin
        faulty_write(waddr_in, wdata_in, wmask_in);
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // Both clocks are taken to be one net, so a write enabled at the read
  // address on the read edge marks the word read as unknown.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else if (cell_faults) begin
        rdata_out <= faulty_read(raddr_in);
      end else begin
        rdata_out <= (memory[raddr_in] | stuck_mask) & ~stuck_low_mask;
      end
    end
  end

endmodule
