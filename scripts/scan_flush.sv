// ============================================================================
// scan_flush.sv
// Shift flush through every scan chain of a level
// ============================================================================

`timescale 1ns/1ps

module scan_flush;

  localparam int WIDTH    = `SCAN_WIDTH;
  localparam int TAG      = 32;
  localparam int PATTERN  = 64;
  localparam real PERIOD  = 10.0;

  logic             clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  `SCAN_TOP dut (
    .`SCAN_CLOCK (clock),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  logic [31:0] lengths [WIDTH];
  int          longest;

  task automatic read_lengths();
    string length_file;
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "scan_flush: no +lengths=FILE");
    end
    for (int chain = 0; chain < WIDTH; chain++) begin
      lengths[chain] = 32'hffffffff;
    end
    $readmemh(length_file, lengths);
    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (lengths[chain] == 32'hffffffff) begin
        $fatal(1, "scan_flush: no length for scan_in[%0d]", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // A tag of the chain's own number, then 0011 repeated, then ones until the
  // whole chain holds the flush value. The tag catches chains that are
  // swapped or shorted together.
  function automatic logic stream(int chain, int cycle);
    logic [TAG-1:0] tag;
    tag = {8'b01011010, 8'(chain), ~8'(chain), 8'b00001111};
    if (cycle < 0) begin
      return 1'bx;
    end else if (cycle < TAG) begin
      return tag[cycle];
    end else if (cycle < TAG + PATTERN) begin
      return 1'((cycle - TAG) >> 1);
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // Every flop returns QN, so a bit leaves a chain of n flops after n rising
  // edges, inverted when n is odd. Before that the output carries the
  // unknown start state, and the first edge at which it is known measures
  // the chain.
  int   errors      [WIDTH];
  int   first_known [WIDTH];
  logic final_value [WIDTH];
  int   failed;

  initial begin
    int cycles;
    int flops;
    logic expected;
    read_lengths();
    cycles = TAG + PATTERN + longest + 16;
    for (int chain = 0; chain < WIDTH; chain++) begin
      errors[chain] = 0;
      first_known[chain] = -1;
    end

    // Outputs are read and inputs changed a quarter period after the
    // falling edge, clear of both edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4.0);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (cycle > 0 && first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (lengths[chain] == 0) begin
          expected = 1'b0;
        end else if (cycle >= lengths[chain]) begin
          expected = stream(chain, cycle - lengths[chain]) ^ lengths[chain][0];
        end else begin
          continue;
        end
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("scan_flush: scan_out[%0d] is %b after %0d edges, expected %b",
                     chain, scan_out[chain], cycle, expected);
          end
          errors[chain]++;
        end
        final_value[chain] = scan_out[chain];
      end
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = stream(chain, cycle);
      end
      #(PERIOD / 4.0) clock = 1'b1;
      #(PERIOD / 2.0) clock = 1'b0;
    end

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      flops += lengths[chain];
      if (lengths[chain] == 0) begin
        $display("scan_flush: chain %3d  no flops, held low  %0d errors", chain, errors[chain]);
      end else begin
        $display("scan_flush: chain %3d  %5d flops  %5d inversions (%s), seen %s  first known after %5d edges  %0d errors",
                 chain, lengths[chain], lengths[chain], lengths[chain][0] ? "odd" : "even",
                 final_value[chain] === 1'b0 ? "odd" : final_value[chain] === 1'b1 ? "even" : "unknown",
                 first_known[chain], errors[chain]);
      end
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, WIDTH);
      $fatal(1, "scan_flush: %0d chains failed", failed);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shift cycles", WIDTH, flops, cycles);
    $finish;
  end

endmodule
