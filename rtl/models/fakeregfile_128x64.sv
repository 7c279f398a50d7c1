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

  logic [63:0] memory [128];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_low_mask;

  // --------------------------------------------------------------------------
  // Planted fault
  // --------------------------------------------------------------------------
  // A netlist flattens the partition's hierarchy into escaped names such as
  // \g_counter[1].u_lane..., which a simulator may also print with brackets
  // turned into underscores, so both sides are compared with brackets as
  // underscores and escapes and spaces left out.
  function automatic string plain_path(input string path);
    string plain;
    plain = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "[" || path[index] == "]") begin
        plain = {plain, "_"};
      end
      else if (path[index] != "\\" && path[index] != " ") begin
        plain = {plain, path.substr(index, index)};
      end
    end
    return plain;
  endfunction

  function automatic logic path_contains(input string path_text, input string text_given);
    string path;
    string text;
    path = plain_path(path_text);
    text = plain_path(text_given);
    if (text.len() == 0 || text.len() > path.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string stuck_macro;
    int    stuck_bit;
    stuck_mask     = '0;
    stuck_low_mask = '0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      if (path_contains($sformatf("%m"), stuck_macro) && stuck_bit >= 0 && stuck_bit < 64) begin
        stuck_mask[stuck_bit] = 1'b1;
        $display("%m: data bit %0d stuck at 1", stuck_bit);
      end
    end
    if ($value$plusargs("stuck_low_macro=%s", stuck_macro) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      if (path_contains($sformatf("%m"), stuck_macro) && stuck_bit >= 0 && stuck_bit < 64) begin
        stuck_low_mask[stuck_bit] = 1'b1;
        $display("%m: data bit %0d stuck at 0", stuck_bit);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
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
      end else begin
        rdata_out <= (memory[raddr_in] | stuck_mask) & ~stuck_low_mask;
      end
    end
  end

endmodule
