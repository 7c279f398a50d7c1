// ============================================================================
// ctr_bist.sv
// Memory initialization and March C- engine
// ============================================================================

module ctr_bist #(
  parameter int COUNTER_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       functional_quiet,
  input  logic                       test_request,
  input  logic                       init_request,
  output logic                       test_select,
  output logic                       init_busy,
  output logic                       test_complete,
  output ctr_pkg::test_port_t [23:0] test,
  input  logic [23:0]                test_mismatch,
  output logic [23:0]                result_tested,
  output logic [23:0]                result_fail,
  output logic [23:0][6:0]           result_address
);

  import ctr_pkg::*;

  // --------------------------------------------------------------------------
  // Macro sets
  // --------------------------------------------------------------------------
  // Macros 0..15 are the counter macros (four per lane), 16 and 17 the
  // buckets, 18 the profiles and 19..23 the region tables of lanes 0..4.
  function automatic logic [23:0] present_macros();
    logic [23:0] present;
    for (int macro = 0; macro < 24; macro++) begin
      if (macro < 16) begin
        present[macro] = (macro / 4) < COUNTER_LANES;
      end else if (macro >= 19 && macro <= 22) begin
        present[macro] = (macro - 19) < COUNTER_LANES;
      end else begin
        present[macro] = 1'b1;
      end
    end
    return present;
  endfunction

  localparam logic [23:0] PRESENT   = present_macros();
  localparam logic [23:0] NARROW    = 24'hFC_0000;
  localparam logic [23:0] SESSION_1 = 24'h00_00FF;
  localparam logic [23:0] SESSION_2 = 24'h00_FF00;
  localparam logic [23:0] SESSION_3 = 24'hFF_0000;
  localparam logic        HAS_SESSION_2 = (PRESENT & SESSION_2) != '0;

  localparam logic [6:0]  LAST_ADDRESS = 7'd127;

  function automatic logic [23:0] session_macros(input logic [1:0] session);
    case (session)
      2'd1:    return PRESENT & SESSION_1;
      2'd2:    return PRESENT & SESSION_2;
      2'd3:    return PRESENT & SESSION_3;
      default: return '0;
    endcase
  endfunction

  // 64-word macros take part while address[6] is 0
  function automatic logic [23:0] enabled_macros(input logic [23:0] macros, input logic upper_half);
    return upper_half ? (macros & ~NARROW) : macros;
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_GUARD,
    STATE_IDLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_COMPLETE
  } state_t;

  state_t     state;
  logic [6:0] address;
  logic [2:0] element;
  logic       second_op;
  logic [1:0] session;
  logic [3:0] guard_count;
  logic       test_pending;
  logic       init_pending;

  // --------------------------------------------------------------------------
  // March C- operation of this cycle
  // --------------------------------------------------------------------------
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  logic        pair_element;
  logic        down_element;
  logic        element_done;
  logic        op_read;
  logic        op_write;
  logic        op_data;
  logic        op_expect;
  logic        op_last;
  logic [23:0] op_macros;

  assign pair_element = element >= 3'd1 && element <= 3'd4;
  assign down_element = element == 3'd3 || element == 3'd4;
  assign element_done = down_element ? address == '0 : address == LAST_ADDRESS;

  always_comb begin
    op_read   = 1'b0;
    op_write  = 1'b0;
    op_data   = 1'b0;
    op_expect = 1'b0;
    op_last   = 1'b0;
    op_macros = '0;
    if (state == STATE_INIT) begin
      op_write  = 1'b1;
      op_macros = enabled_macros(PRESENT, address[6]);
    end else if (state == STATE_MARCH) begin
      op_read   = element == 3'd5 || (pair_element && !second_op);
      op_write  = !op_read;
      op_data   = element == 3'd1 || element == 3'd3;
      op_expect = element == 3'd2 || element == 3'd4;
      op_last   = element == 3'd5 && address == LAST_ADDRESS;
      op_macros = enabled_macros(session_macros(session), address[6]);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic entering_test;
  logic test_start;

  assign entering_test = !test_select;
  assign test_start    = state == STATE_GUARD && guard_count == 4'd8 && test_select && test_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_INIT;
      address       <= '0;
      element       <= '0;
      second_op     <= 1'b0;
      session       <= 2'd1;
      guard_count   <= '0;
      test_pending  <= 1'b0;
      init_pending  <= 1'b0;
      test_select   <= 1'b1;
      init_busy     <= 1'b1;
      test_complete <= 1'b0;
    end else begin
      case (state)

        STATE_INIT: begin
          if (address == LAST_ADDRESS) begin
            state       <= STATE_GUARD;
            guard_count <= '0;
          end else begin
            address <= address + 7'd1;
          end
        end

        // Four quiet cycles, the select change, four quiet cycles. Towards
        // test the count restarts until the lanes have been quiet for five
        // cycles in a row.
        STATE_GUARD: begin
          if (entering_test && guard_count <= 4'd4 && !functional_quiet) begin
            guard_count <= '0;
          end else if (guard_count == 4'd8) begin
            if (!test_select) begin
              state     <= STATE_IDLE;
              init_busy <= 1'b0;
            end else if (test_pending) begin
              state     <= STATE_MARCH;
              session   <= 2'd1;
              element   <= '0;
              second_op <= 1'b0;
              address   <= '0;
            end else begin
              state   <= STATE_INIT;
              address <= '0;
            end
          end else begin
            guard_count <= guard_count + 4'd1;
            if (guard_count == 4'd4) begin
              test_select <= !test_select;
            end
          end
        end

        STATE_IDLE: begin
          if (test_pending || init_pending) begin
            state       <= STATE_GUARD;
            guard_count <= '0;
            init_busy   <= !test_pending;
          end
        end

        STATE_MARCH: begin
          if (pair_element && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_done) begin
              address <= down_element ? address - 7'd1 : address + 7'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
            end else if (session == 2'd1) begin
              session <= HAS_SESSION_2 ? 2'd2 : 2'd3;
              element <= '0;
              address <= '0;
            end else if (session == 2'd2) begin
              session <= 2'd3;
              element <= '0;
              address <= '0;
            end else begin
              state       <= STATE_DRAIN;
              guard_count <= '0;
            end
          end
        end

        // The last read reaches its result register four cycles later
        STATE_DRAIN: begin
          guard_count <= guard_count + 4'd1;
          if (guard_count == 4'd3) begin
            state         <= STATE_COMPLETE;
            test_complete <= 1'b1;
          end
        end

        STATE_COMPLETE: begin
          if (init_pending) begin
            state         <= STATE_INIT;
            address       <= '0;
            test_complete <= 1'b0;
            init_busy     <= 1'b1;
          end
        end

        default: begin
          state <= STATE_INIT;
        end

      endcase

      // Requests wait for their state
      if (test_request) begin
        test_pending <= 1'b1;
      end else if (test_start) begin
        test_pending <= 1'b0;
      end

      if (init_request) begin
        init_pending <= 1'b1;
      end else if (state == STATE_INIT) begin
        init_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare pipeline
  // --------------------------------------------------------------------------
  // A read issued from the test port registers in cycle t is captured in the
  // wrapper at the end of t+1, compared in t+2 and flagged in t+3.
  typedef struct packed {
    logic       read;
    logic       last;
    logic [1:0] session;
    logic [6:0] address;
  } check_t;

  check_t check_issue;
  check_t check_port;
  check_t check_capture;
  check_t check_compare;
  check_t check_result;
  logic   expect_port;
  logic   expect_capture;

  assign check_issue = '{
    read:    op_read,
    last:    op_last,
    session: session,
    address: address
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_port    <= '0;
      check_capture <= '0;
      check_compare <= '0;
      check_result  <= '0;
    end else begin
      check_port    <= check_issue;
      check_capture <= check_port;
      check_compare <= check_capture;
      check_result  <= check_compare;
    end
  end

  always_ff @(posedge clk) begin
    expect_port    <= op_expect;
    expect_capture <= expect_port;
  end

  // --------------------------------------------------------------------------
  // Test port registers
  // --------------------------------------------------------------------------
  test_port_t [23:0] test_next;
  logic       [23:0] compare_macros;

  assign compare_macros = check_capture.read ? enabled_macros(session_macros(check_capture.session), check_capture.address[6]) : '0;

  always_comb begin
    for (int macro = 0; macro < 24; macro++) begin
      test_next[macro] = '0;
      if (PRESENT[macro]) begin
        // A single-port macro takes its enable from read_enable, set for
        // writes too, so that its pin is driven by a flop alone.
        test_next[macro].read_enable  = (op_read || (op_write && (macro >= 19))) && op_macros[macro];
        test_next[macro].write_enable = op_write && op_macros[macro];
        test_next[macro].address      = address;
        test_next[macro].data         = op_data;
        test_next[macro].compare      = compare_macros[macro];
        test_next[macro].expect_value = expect_capture;
      end
    end
  end

  always_ff @(posedge clk) begin
    test <= test_next;
    if (!rst_n) begin
      for (int macro = 0; macro < 24; macro++) begin
        test[macro].read_enable  <= 1'b0;
        test[macro].write_enable <= 1'b0;
        test[macro].compare      <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic        results_clear;
  logic [23:0] result_macros;
  logic [23:0] last_macros;

  assign result_macros = check_result.read ? enabled_macros(session_macros(check_result.session), check_result.address[6]) : '0;
  assign last_macros   = check_result.last ? session_macros(check_result.session) : '0;

  // The first compare lands four cycles after the sessions start, so the
  // clear can take a register stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_clear <= 1'b0;
    end else begin
      results_clear <= test_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || results_clear) begin
      result_tested  <= '0;
      result_fail    <= '0;
      result_address <= '0;
    end else begin
      for (int macro = 0; macro < 24; macro++) begin
        if (result_macros[macro] && test_mismatch[macro] && !result_fail[macro]) begin
          result_fail[macro]    <= 1'b1;
          result_address[macro] <= check_result.address;
        end
        if (last_macros[macro]) begin
          result_tested[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
