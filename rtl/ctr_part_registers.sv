// ============================================================================
// ctr_part_registers.sv
// Partition register decode and host operation dispatch
// ============================================================================

module ctr_part_registers #(
  parameter int COUNTER_LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Ring node
  input  logic                                request_valid,
  input  logic                                request_write,
  input  logic [15:0]                         request_address,
  input  logic [31:0]                         request_data,
  output logic                                response_valid,
  output logic                                response_error,
  output logic [31:0]                         response_data,
  input  logic                                response_taken,

  // Partition state
  input  logic                                maint_enable,
  input  logic                                functional_quiet,
  input  logic                                init_busy,
  input  logic                                bist_mode,
  input  logic                                bist_done,
  input  logic                                clear_flush,
  input  logic                                refused,

  // Region tables, lane 4 is the meter lane
  output logic                                region_request,
  output logic                                region_request_write,
  output logic [2:0]                          region_request_lane,
  output logic [5:0]                          region_request_tenant,
  output logic [20:0]                         region_request_data,
  input  logic                                region_issued,
  input  logic [4:0][20:0]                    region_entry,

  // Counter lanes
  output logic [COUNTER_LANES-1:0]            counter_request,
  output logic                                counter_write,
  output logic [8:0]                          host_index,
  output logic [63:0]                         host_write_data,
  input  logic [COUNTER_LANES-1:0]            counter_done,
  input  logic [COUNTER_LANES-1:0][63:0]      counter_read_data,
  output logic [COUNTER_LANES-1:0]            clear_push,
  input  logic [COUNTER_LANES-1:0][2:0]       clear_waiting,
  output logic [COUNTER_LANES-1:0]            drain_start,
  input  logic [COUNTER_LANES-1:0]            drain_busy,

  // Meter lane
  output logic                                meter_request,
  output logic [1:0]                          meter_op,
  input  logic                                meter_done,
  input  logic [63:0]                         meter_read_data,

  // Event counters, lanes 0 to 3 count, lane 4 meters
  input  logic [4:0][31:0]                    oor_count,
  input  logic [4:0][31:0]                    corrected_count,
  input  logic [4:0][31:0]                    uncorrectable_count,
  input  logic [4:0][31:0]                    uncorr_first,
  output logic [4:0]                          uncorr_first_clear,

  // Memory test results
  input  logic [23:0]                         result_tested,
  input  logic [23:0]                         result_fail,
  input  logic [23:0][6:0]                    result_address
);

  // --------------------------------------------------------------------------
  // Types and constants
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    OP_STATUS,
    OP_STATUS_CLEAR,
    OP_REFUSED,
    OP_WDATA_HI,
    OP_PEEK_HI,
    OP_DRAIN,
    OP_POSTED,
    OP_EVENT,
    OP_BIST_RESULT,
    OP_REGION,
    OP_COUNTER,
    OP_CLEAR,
    OP_BUCKET,
    OP_PROFILE
  } operation_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_LANE,
    STATE_REGION,
    STATE_REGION_READ,
    STATE_RESPOND
  } state_t;

  localparam logic [1:0] METER_BUCKET_PEEK   = 2'd0;
  localparam logic [1:0] METER_BUCKET_WRITE  = 2'd1;
  localparam logic [1:0] METER_PROFILE_PEEK  = 2'd2;
  localparam logic [1:0] METER_PROFILE_WRITE = 2'd3;

  localparam logic [2:0] METER_LANE = 3'd4;

  function automatic logic lane_present(input logic [2:0] lane);
    return (lane == METER_LANE) || (int'(lane) < COUNTER_LANES);
  endfunction

  function automatic logic macro_present(input int macro);
    logic counter_macro;
    logic meter_macro;
    logic region_macro;
    counter_macro = macro < 4 * COUNTER_LANES;
    meter_macro   = (macro >= 16) && (macro <= 18);
    region_macro  = ((macro >= 19) && (macro < 19 + COUNTER_LANES)) || (macro == 23);
    return counter_macro || meter_macro || region_macro;
  endfunction

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  state_t      state;
  logic        request_write_q;
  logic [15:0] address;
  logic [31:0] write_word;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_valid) begin
      request_write_q <= request_write;
      address         <= request_address;
      write_word      <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Offset decode
  // --------------------------------------------------------------------------
  operation_t decode_operation;
  logic [2:0] decode_lane;
  logic [8:0] decode_index;
  logic       decode_readable;
  logic       decode_writable;
  logic       decode_memory;
  logic       decode_lane_ok;
  logic       decode_error;

  always_comb begin
    decode_operation = OP_STATUS;
    decode_lane      = '0;
    decode_index     = '0;
    decode_readable  = 1'b0;
    decode_writable  = 1'b0;
    decode_memory    = 1'b0;
    decode_lane_ok   = 1'b1;

    // Control and status, 0x0000 to 0x001C
    if (address[15:5] == '0) begin
      case (address[4:2])
        3'd0: begin
          decode_operation = OP_STATUS;
          decode_readable  = 1'b1;
        end
        3'd1: begin
          decode_operation = OP_STATUS_CLEAR;
          decode_writable  = 1'b1;
        end
        3'd2: begin
          decode_operation = OP_REFUSED;
          decode_readable  = 1'b1;
        end
        3'd3: begin
          decode_operation = OP_WDATA_HI;
          decode_readable  = 1'b1;
          decode_writable  = 1'b1;
        end
        3'd4: begin
          decode_operation = OP_PEEK_HI;
          decode_readable  = 1'b1;
        end
        3'd5: begin
          decode_operation = OP_DRAIN;
          decode_readable  = 1'b1;
          decode_writable  = 1'b1;
          decode_memory    = request_write_q;
          decode_lane_ok   = !request_write_q || ((write_word >> COUNTER_LANES) == '0);
        end
        3'd6: begin
          decode_operation = OP_POSTED;
          decode_readable  = 1'b1;
        end
        default: begin
          decode_operation = OP_STATUS;
        end
      endcase
    end

    // Event counters, 0x0020 to 0x006C
    else if (address[15:7] == '0 && address[6:4] <= 3'd6) begin
      decode_operation = OP_EVENT;
      decode_lane      = address[6:4] - 3'd2;
      decode_readable  = 1'b1;
      decode_writable  = (address[3:2] == 2'd3);
      decode_lane_ok   = lane_present(address[6:4] - 3'd2);
    end

    // Memory test results, 0x0100 to 0x015C
    else if (address[15:8] == 8'h01 && address[7:2] < 6'd24) begin
      decode_operation = OP_BIST_RESULT;
      decode_readable  = 1'b1;
    end

    // Region tables, 0x0400 to 0x08FC
    else if (address[15:12] == '0 && address[11:8] >= 4'd4 && address[11:8] <= 4'd8) begin
      decode_operation = OP_REGION;
      decode_lane      = address[10:8] - 3'd4;
      decode_index     = {3'b000, address[7:2]};
      decode_readable  = 1'b1;
      decode_writable  = 1'b1;
      decode_memory    = 1'b1;
      decode_lane_ok   = lane_present(address[10:8] - 3'd4);
    end

    // Counters, 0x4000 to 0x7FFC
    else if (address[15:14] == 2'b01) begin
      decode_lane     = {1'b0, address[13:12]};
      decode_index    = address[11:3];
      decode_readable = 1'b1;
      decode_lane_ok  = int'(address[13:12]) < COUNTER_LANES;
      if (address[2]) begin
        decode_operation = OP_PEEK_HI;
      end
      else begin
        decode_operation = OP_COUNTER;
        decode_writable  = 1'b1;
        decode_memory    = 1'b1;
      end
    end

    // Posted read-and-clears, 0x8000 to 0x9FFC
    else if (address[15:13] == 3'b100) begin
      decode_operation = OP_CLEAR;
      decode_lane      = {1'b0, address[12:11]};
      decode_index     = address[10:2];
      decode_writable  = 1'b1;
      decode_memory    = 1'b1;
      decode_lane_ok   = int'(address[12:11]) < COUNTER_LANES;
    end

    // Buckets, 0xA000 to 0xA7FC
    else if (address[15:11] == 5'b10100) begin
      decode_lane     = METER_LANE;
      decode_index    = {1'b0, address[10:3]};
      decode_readable = 1'b1;
      if (address[2]) begin
        decode_operation = OP_PEEK_HI;
      end
      else begin
        decode_operation = OP_BUCKET;
        decode_writable  = 1'b1;
        decode_memory    = 1'b1;
      end
    end

    // Profiles, 0xA800 to 0xA9FC
    else if (address[15:9] == 7'b1010100) begin
      decode_lane     = METER_LANE;
      decode_index    = {3'b000, address[8:3]};
      decode_readable = 1'b1;
      if (address[2]) begin
        decode_operation = OP_PEEK_HI;
      end
      else begin
        decode_operation = OP_PROFILE;
        decode_writable  = 1'b1;
        decode_memory    = 1'b1;
      end
    end

    if (request_write_q) begin
      decode_error = !decode_writable;
    end
    else begin
      decode_error = !decode_readable;
    end
    if (address[1:0] != 2'b00 || !decode_lane_ok) begin
      decode_error = 1'b1;
    end
  end

  // Event counter and test result picked straight from the offset
  logic [2:0]  event_lane;
  logic [31:0] event_value;
  logic [31:0] bist_value;

  assign event_lane = address[6:4] - 3'd2;

  always_comb begin
    event_value = '0;
    for (int lane = 0; lane < 5; lane++) begin
      if (event_lane == lane[2:0]) begin
        case (address[3:2])
          2'd0: event_value = oor_count[lane];
          2'd1: event_value = corrected_count[lane];
          2'd2: event_value = uncorrectable_count[lane];
          default: event_value = uncorr_first[lane];
        endcase
      end
    end
  end

  always_comb begin
    bist_value = '0;
    for (int macro = 0; macro < 24; macro++) begin
      if (address[6:2] == macro[4:0] && macro_present(macro)) begin
        bist_value = {result_tested[macro], result_fail[macro], 23'd0, result_address[macro]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decode register
  // --------------------------------------------------------------------------
  operation_t operation;
  logic [2:0] lane_select;
  logic       access_error;
  logic       memory_access;
  logic [31:0] event_word;
  logic [31:0] bist_word;

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      operation     <= decode_operation;
      lane_select   <= decode_lane;
      host_index    <= decode_index;
      access_error  <= decode_error;
      memory_access <= decode_memory;
      event_word    <= event_value;
      bist_word     <= bist_value;
    end
  end

  // --------------------------------------------------------------------------
  // Lane views for the selected lane
  // --------------------------------------------------------------------------
  logic [2:0]  selected_waiting;
  logic        counter_finished;
  logic [63:0] counter_word;
  logic [20:0] selected_entry;

  always_comb begin
    selected_waiting = '0;
    counter_word     = '0;
    for (int lane = 0; lane < COUNTER_LANES; lane++) begin
      if (lane_select == lane[2:0]) begin
        selected_waiting = clear_waiting[lane];
        counter_word     = counter_read_data[lane];
      end
    end
  end

  always_comb begin
    selected_entry = '0;
    for (int lane = 0; lane < 5; lane++) begin
      if (lane_select == lane[2:0]) begin
        selected_entry = region_entry[lane];
      end
    end
  end

  assign counter_finished = |(counter_done & counter_request);

  logic        host_finished;
  logic [63:0] host_word;

  assign host_finished = counter_finished || (meter_request && meter_done);
  assign host_word     = meter_request ? meter_read_data : counter_word;

  logic [COUNTER_LANES-1:0] counter_lane_select;
  logic [4:0]               event_lane_select;

  always_comb begin
    counter_lane_select = '0;
    for (int lane = 0; lane < COUNTER_LANES; lane++) begin
      counter_lane_select[lane] = (lane_select == lane[2:0]);
    end
    event_lane_select = '0;
    for (int lane = 0; lane < 5; lane++) begin
      event_lane_select[lane] = (lane_select == lane[2:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Partition registers
  // --------------------------------------------------------------------------
  logic [31:0] refused_count;
  logic        posted_dropped;
  logic [31:0] wdata_hi;
  logic [31:0] peek_hi;
  logic [COUNTER_LANES*3-1:0] posted_word;
  logic [3:0]  drain_word;
  logic        clear_status;
  logic        wdata_hi_load;
  logic        region_wait;

  assign posted_word = clear_waiting;

  always_comb begin
    drain_word = '0;
    drain_word[COUNTER_LANES-1:0] = drain_busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_count <= '0;
    end
    else if (refused) begin
      refused_count <= refused_count + 32'd1;
    end
  end

  // Drop by a flush wins over a clear in the same cycle to keep the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_dropped <= 1'b0;
    end
    else if (clear_flush && ((clear_waiting != '0) || (clear_push != '0))) begin
      posted_dropped <= 1'b1;
    end
    else if (clear_status) begin
      posted_dropped <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdata_hi <= '0;
    end
    else if (wdata_hi_load) begin
      wdata_hi <= write_word;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  logic refuse_memory;
  logic host_aborted;

  // maint_enable is registered and lags bist_mode by a cycle; a memory access
  // in that cycle would be accepted and then flushed unseen.
  assign refuse_memory = memory_access && (!maint_enable || bist_mode || init_busy);
  assign host_aborted  = functional_quiet && !maint_enable;

  assign clear_status  = (state == STATE_EXECUTE) && !access_error && (operation == OP_STATUS_CLEAR);
  assign wdata_hi_load = (state == STATE_EXECUTE) && !access_error && request_write_q && (operation == OP_WDATA_HI);

  assign region_request_tenant = host_index[5:0];
  assign region_request_data   = host_write_data[20:0];
  assign region_request_lane   = lane_select;
  assign region_request_write  = request_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= STATE_IDLE;
      response_valid     <= 1'b0;
      response_error     <= 1'b0;
      response_data      <= '0;
      peek_hi            <= '0;
      region_request     <= 1'b0;
      region_wait        <= 1'b0;
      counter_request    <= '0;
      counter_write      <= 1'b0;
      meter_request      <= 1'b0;
      meter_op           <= METER_BUCKET_PEEK;
      clear_push         <= '0;
      drain_start        <= '0;
      uncorr_first_clear <= '0;
    end
    else begin
      clear_push         <= '0;
      drain_start        <= '0;
      uncorr_first_clear <= '0;

      case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end

        STATE_EXECUTE: begin
          response_error <= 1'b0;
          response_data  <= '0;
          state          <= STATE_RESPOND;
          response_valid <= 1'b1;
          if (access_error || refuse_memory) begin
            response_error <= 1'b1;
          end
          else begin
            case (operation)
              OP_STATUS: begin
                response_data <= {28'd0, posted_dropped, bist_done, bist_mode, init_busy};
              end
              OP_REFUSED: begin
                response_data <= refused_count;
              end
              OP_WDATA_HI: begin
                if (!request_write_q) begin
                  response_data <= wdata_hi;
                end
              end
              OP_PEEK_HI: begin
                response_data <= peek_hi;
              end
              OP_DRAIN: begin
                if (request_write_q) begin
                  drain_start <= write_word[COUNTER_LANES-1:0];
                end
                else begin
                  response_data <= {28'd0, drain_word};
                end
              end
              OP_POSTED: begin
                response_data <= 32'(posted_word);
              end
              OP_EVENT: begin
                if (request_write_q) begin
                  uncorr_first_clear <= event_lane_select;
                end
                else begin
                  response_data <= event_word;
                end
              end
              OP_BIST_RESULT: begin
                response_data <= bist_word;
              end
              OP_CLEAR: begin
                if (selected_waiting >= 3'd4) begin
                  response_error <= 1'b1;
                end
                else begin
                  clear_push <= counter_lane_select;
                end
              end
              OP_REGION: begin
                response_valid <= 1'b0;
                region_request <= 1'b1;
                state          <= STATE_REGION;
              end
              OP_COUNTER: begin
                response_valid  <= 1'b0;
                counter_request <= counter_lane_select;
                counter_write   <= request_write_q;
                state           <= STATE_LANE;
              end
              OP_BUCKET: begin
                response_valid <= 1'b0;
                meter_request  <= 1'b1;
                meter_op       <= request_write_q ? METER_BUCKET_WRITE : METER_BUCKET_PEEK;
                state          <= STATE_LANE;
              end
              OP_PROFILE: begin
                response_valid <= 1'b0;
                meter_request  <= 1'b1;
                meter_op       <= request_write_q ? METER_PROFILE_WRITE : METER_PROFILE_PEEK;
                state          <= STATE_LANE;
              end
              default: begin
                response_data <= '0;
              end
            endcase
          end
        end

        // Non-posted lane operation; an operation never issued before BIST
        // entry has quiesced the lanes is withdrawn and answered with an error
        STATE_LANE: begin
          if (host_finished) begin
            counter_request <= '0;
            meter_request   <= 1'b0;
            response_valid  <= 1'b1;
            response_error  <= 1'b0;
            state           <= STATE_RESPOND;
            if (!request_write_q) begin
              response_data <= host_word[31:0];
              peek_hi       <= host_word[63:32];
            end
          end
          else if (host_aborted) begin
            counter_request <= '0;
            meter_request   <= 1'b0;
            response_valid  <= 1'b1;
            response_error  <= 1'b1;
            state           <= STATE_RESPOND;
          end
        end

        // Region table access waits for an idle cycle at I
        STATE_REGION: begin
          if (region_issued) begin
            region_request <= 1'b0;
            if (request_write_q) begin
              response_valid <= 1'b1;
              state          <= STATE_RESPOND;
            end
            else begin
              region_wait <= 1'b1;
              state       <= STATE_REGION_READ;
            end
          end
          else if (host_aborted) begin
            region_request <= 1'b0;
            response_valid <= 1'b1;
            response_error <= 1'b1;
            state          <= STATE_RESPOND;
          end
        end

        // Entry is captured two cycles after the read left I
        STATE_REGION_READ: begin
          region_wait <= 1'b0;
          if (!region_wait) begin
            response_data  <= {11'd0, selected_entry};
            response_valid <= 1'b1;
            state          <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if (response_taken) begin
            response_valid <= 1'b0;
            state          <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Raw write word, high half from WDATA_HI
  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      host_write_data <= {wdata_hi, write_word};
    end
  end

endmodule
