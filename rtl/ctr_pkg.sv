// ============================================================================
// ctr_pkg.sv
// Shared widths, encodings and SEC-DED functions
// ============================================================================

package ctr_pkg;

  // --------------------------------------------------------------------------
  // Update word
  // --------------------------------------------------------------------------
  localparam int UPDATE_WIDTH  = 52;
  localparam int LENGTH_LSB    = 0;
  localparam int METER_LSB     = 16;
  localparam int FLOW_LSB      = 24;
  localparam int CLASS_LSB     = 37;
  localparam int PORT_LSB      = 40;
  localparam int TENANT_LSB    = 46;

  // --------------------------------------------------------------------------
  // Counter, bucket and record formats
  // --------------------------------------------------------------------------
  localparam int DATA_WIDTH    = 56;
  localparam int CHECK_WIDTH   = 8;
  localparam int WORD_WIDTH    = 64;
  localparam int PACKET_WIDTH  = 20;
  localparam int BYTE_WIDTH    = 36;
  localparam int TOKEN_WIDTH   = 24;
  localparam int INDEX_WIDTH   = 9;
  localparam int RECORD_WIDTH  = 67;
  localparam int REGION_WIDTH  = 21;

  localparam logic [PACKET_WIDTH-1:0] PACKET_THRESHOLD = 20'hC0000;
  localparam logic [BYTE_WIDTH-1:0]   BYTE_THRESHOLD   = 36'hC_0000_0000;

  localparam logic [1:0] REASON_THRESHOLD     = 2'd0;
  localparam logic [1:0] REASON_DRAIN         = 2'd1;
  localparam logic [1:0] REASON_HOST_CLEAR    = 2'd2;
  localparam logic [1:0] REASON_UNCORRECTABLE = 2'd3;

  localparam logic [1:0] COLOR_GREEN  = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_RED    = 2'd2;
  localparam logic [1:0] COLOR_NONE   = 2'd3;

  // --------------------------------------------------------------------------
  // Memory test port, one per macro
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       read_enable;
    logic       write_enable;
    logic [6:0] address;
    logic       data;
    logic       compare;
    logic       expect_value;
  } test_port_t;

  // --------------------------------------------------------------------------
  // SEC-DED (64,56)
  // --------------------------------------------------------------------------

  // Column of data bit i: the 8-bit values of weight three, ascending
  localparam logic [55:0][7:0] SECDED_COLUMNS = {
    8'hE0, 8'hD0, 8'hC8, 8'hC4, 8'hC2, 8'hC1, 8'hB0, 8'hA8,
    8'hA4, 8'hA2, 8'hA1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8C,
    8'h8A, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4C, 8'h4A,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2C, 8'h2A, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1C, 8'h1A,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0E, 8'h0D, 8'h0B, 8'h07
  };

  function automatic logic [7:0] secded_column(input int index);
    return SECDED_COLUMNS[index];
  endfunction

  function automatic logic [CHECK_WIDTH-1:0] secded_check(input logic [DATA_WIDTH-1:0] data);
    logic [CHECK_WIDTH-1:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ secded_column(bit_index);
      end
    end
    return check;
  endfunction

  function automatic logic [WORD_WIDTH-1:0] secded_encode(input logic [DATA_WIDTH-1:0] data);
    return {secded_check(data), data};
  endfunction

  function automatic logic [CHECK_WIDTH-1:0] secded_syndrome(input logic [WORD_WIDTH-1:0] word);
    return word[WORD_WIDTH-1:DATA_WIDTH] ^ secded_check(word[DATA_WIDTH-1:0]);
  endfunction

  // Data with a single-bit error flipped back; unchanged otherwise
  function automatic logic [DATA_WIDTH-1:0] secded_correct(input logic [WORD_WIDTH-1:0] word);
    logic [CHECK_WIDTH-1:0] syndrome;
    logic [DATA_WIDTH-1:0]  data;
    syndrome = secded_syndrome(word);
    data     = word[DATA_WIDTH-1:0];
    for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
      if (syndrome == secded_column(bit_index)) begin
        data[bit_index] = ~data[bit_index];
      end
    end
    return data;
  endfunction

  // Single error in a data or check bit
  function automatic logic secded_corrected(input logic [WORD_WIDTH-1:0] word);
    logic [CHECK_WIDTH-1:0] syndrome;
    syndrome = secded_syndrome(word);
    return ($countones(syndrome) == 1) || ($countones(syndrome) == 3);
  endfunction

  // Two or more bit errors (even non-zero weight, or weight five or seven)
  function automatic logic secded_uncorrectable(input logic [WORD_WIDTH-1:0] word);
    logic [CHECK_WIDTH-1:0] syndrome;
    syndrome = secded_syndrome(word);
    return (syndrome != '0) && !secded_corrected(word);
  endfunction

endpackage
