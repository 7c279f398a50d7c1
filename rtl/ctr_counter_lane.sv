// ============================================================================
// ctr_counter_lane.sv
// Counter lane: count, forward, sweep and spill
// ============================================================================

module ctr_counter_lane #(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      i_update,
  input  logic                      i_idle,
  input  logic                      i_host_slot,
  input  logic                      maint_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [51:0]               i_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      region_read,
  input  logic                      region_write,
  input  logic [5:0]                region_address,
  input  logic [20:0]               region_write_data,
  output logic [20:0]               region_entry,
  input  logic                      host_request,
  input  logic                      host_write,
  input  logic [8:0]                host_index,
  input  logic [63:0]               host_write_data,
  output logic                      host_done,
  output logic [63:0]               host_read_data,
  input  logic                      clear_push,
  input  logic [8:0]                clear_index,
  output logic [2:0]                clear_waiting,
  input  logic                      clear_flush,
  input  logic                      drain_start,
  output logic                      drain_busy,
  output logic [31:0]               oor_count,
  output logic [31:0]               corrected_count,
  output logic [31:0]               uncorrectable_count,
  output logic [31:0]               uncorr_first,
  input  logic                      uncorr_first_clear,
  output logic                      spill_valid,
  output logic [66:0]               spill_data,
  input  logic                      spill_credit,
  output logic                      spill_idle,
  output logic                      busy,
  input  logic                      test_select,
  input  ctr_pkg::test_port_t [4:0] test,
  output logic [4:0]                test_mismatch
);

  import ctr_pkg::*;

  localparam int RAW_WIDTH = (LANE == 0) ? 13 :
                             (LANE == 1) ? 9  :
                             (LANE == 2) ? 6  : 3;

  localparam int MACROS = 4;

  typedef struct packed {
    logic update;
    logic sweep;
    logic peek;
    logic raw_write;
    logic clear;
  } operation_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Raw index and issue
  logic [RAW_WIDTH-1:0]   raw_index;
  logic                   slot_open;
  logic                   issue_nonposted;
  logic                   issue_clear;
  logic                   issue_sweep;
  logic                   clear_room;
  logic                   host_pending;
  logic                   host_busy;
  logic                   candidate_valid;
  logic                   candidate_posted;
  logic                   candidate_write;
  logic [8:0]             candidate_index;
  logic [8:0]             clear_head;

  // Sweep and drain
  logic [8:0]             sweep_pointer;
  logic                   sweep_busy;
  logic                   sweep_push;
  logic                   sweep_advance;
  logic [8:0]             drain_visits;

  // Stages R1 to X
  operation_t             r1_op;
  logic [8:0]             r1_index;
  logic [15:0]            r1_length;
  operation_t             r2_op;
  logic [8:0]             r2_index;
  logic [15:0]            r2_length;
  logic [8:0]             x_index_next;
  logic                   x_read_next;
  operation_t             x_op;
  logic [8:0]             x_index;
  logic [15:0]            x_length;
  logic [MACROS-1:0]      x_read_enable;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]             relocated_index;
  // verilator lint_on UNUSEDSIGNAL
  logic                   x_in_region;

  // Stages M1 and M2
  operation_t             m1_op;
  logic [8:0]             m1_index;
  logic [15:0]            m1_length;
  logic [MACROS-1:0]      m1_read_select;
  operation_t             m2_op;
  logic [8:0]             m2_index;
  logic [15:0]            m2_length;
  logic [MACROS-1:0]      m2_read_select;
  logic [WORD_WIDTH-1:0]  macro_read_data [MACROS];
  logic [WORD_WIDTH-1:0]  read_word;
  logic                   match_c;
  logic                   match_a;
  logic                   match_w;
  logic                   match_h1;
  logic                   match_h2;

  // Stage C
  operation_t             c_op;
  logic [8:0]             c_index;
  logic [15:0]            c_length;
  logic [DATA_WIDTH-1:0]  c_word;
  logic [CHECK_WIDTH-1:0] c_syndrome;
  logic [DATA_WIDTH-1:0]  c_data;
  logic                   c_corrected;
  logic                   c_uncorrectable;
  logic                   c_read_lost;
  logic                   c_from_a;
  logic                   c_from_w;
  logic                   c_from_h1;
  logic                   c_from_h2;
  logic                   c_from_h3;
  logic                   c_forwarded;
  logic                   c_checked;
  logic                   take_a;
  logic                   take_read;
  logic [DATA_WIDTH-1:0]  operand;
  logic [PACKET_WIDTH-1:0] packets_sum;
  logic [BYTE_WIDTH-1:0]  bytes_sum;
  logic [DATA_WIDTH-1:0]  a_value_next;
  logic                   over_threshold;
  logic                   corrected_event;
  logic                   uncorrectable_event;

  // Stage A
  operation_t             a_op;
  logic [8:0]             a_index;
  logic [DATA_WIDTH-1:0]  a_value;
  logic                   a_due;
  logic                   a_over;
  logic                   a_drain;
  logic                   a_writer;
  logic                   a_zero;
  logic [1:0]             a_reason;
  logic [RECORD_WIDTH-1:0] a_record;

  // Stage W and history
  logic [WORD_WIDTH-1:0]  w_word;
  logic [8:0]             w_index;
  logic [MACROS-1:0]      w_write_enable;
  logic                   w_host;
  logic                   w_writer;
  logic [DATA_WIDTH-1:0]  h1_data;
  logic [8:0]             h1_index;
  logic                   h1_writer;
  logic [DATA_WIDTH-1:0]  h2_data;
  logic [8:0]             h2_index;
  logic                   h2_writer;
  logic [DATA_WIDTH-1:0]  h3_data;

  // Queue and pending uncorrectable record
  logic [2:0]             free_count;
  logic                   queue_idle;
  logic                   pending_valid;
  logic [8:0]             pending_index;
  logic                   pending_push;
  logic                   queue_push;
  logic [RECORD_WIDTH-1:0] queue_record;
  logic                   first_valid;
  logic                   first_overflow;
  logic [8:0]             first_index;

  // Data bit i is flipped when the syndrome equals its column
  function automatic logic [DATA_WIDTH-1:0] corrected_data(input logic [DATA_WIDTH-1:0]  data,
                                                          input logic [CHECK_WIDTH-1:0] syndrome);
    logic [DATA_WIDTH-1:0] result;
    for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
      result[bit_index] = data[bit_index] ^ (syndrome == secded_column(bit_index));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Raw index of the update in I
  // --------------------------------------------------------------------------
  generate
    if (LANE == 0) begin : g_flow
      assign raw_index = i_data[FLOW_LSB +: 13];
    end else if (LANE == 1) begin : g_port_class
      assign raw_index = {i_data[PORT_LSB +: 6], i_data[CLASS_LSB +: 3]};
    end else if (LANE == 2) begin : g_port
      assign raw_index = i_data[PORT_LSB +: 6];
    end else begin : g_class
      assign raw_index = i_data[CLASS_LSB +: 3];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Host candidate
  // --------------------------------------------------------------------------

  // The candidate is dropped for one cycle after it issues, so it is rebuilt
  // from the updated state before the next host slot, which is at least two
  // cycles later.
  assign host_pending = host_request & ~host_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      host_busy       <= 1'b0;
    end else begin
      candidate_valid <= ~(issue_nonposted | issue_clear)
                       & (host_pending | ((clear_waiting != 3'd0) & ~clear_flush));
      host_busy       <= issue_nonposted | (host_busy & host_request);
    end
  end

  always_ff @(posedge clk) begin
    candidate_posted <= ~host_pending;
    candidate_write  <= host_write;
    candidate_index  <= host_pending ? host_index : clear_head;
  end

  // --------------------------------------------------------------------------
  // Issue at I
  // --------------------------------------------------------------------------

  // A posted clear reserves its queue place as it issues; the sweep and the
  // pending uncorrectable record claim theirs first in the same cycle.
  assign clear_room = free_count > 3'(sweep_push | pending_push);

  assign slot_open       = i_idle & maint_enable;
  assign issue_nonposted = slot_open & i_host_slot & candidate_valid & ~candidate_posted;
  assign issue_clear     = slot_open & i_host_slot & candidate_valid & candidate_posted & clear_room;
  assign issue_sweep     = slot_open & ~issue_nonposted & ~issue_clear & ~sweep_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_op <= '0;
    end else begin
      r1_op.update    <= i_update;
      r1_op.sweep     <= issue_sweep;
      r1_op.peek      <= issue_nonposted & ~candidate_write;
      r1_op.raw_write <= issue_nonposted & candidate_write;
      r1_op.clear     <= issue_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (i_update) begin
      r1_index <= 9'(raw_index);
    end else if (issue_sweep) begin
      r1_index <= sweep_pointer;
    end else begin
      r1_index <= candidate_index;
    end
    r1_length <= i_data[LENGTH_LSB +: 16];
  end

  // --------------------------------------------------------------------------
  // Posted clears
  // --------------------------------------------------------------------------
  ctr_posted_fifo u_posted (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (clear_push),
    .push_index (clear_index),
    .pop        (issue_clear),
    .flush      (clear_flush),
    .head_index (clear_head),
    .count      (clear_waiting)
  );

  // --------------------------------------------------------------------------
  // Region table and relocation (R1, R2)
  // --------------------------------------------------------------------------
  ctr_relocate #(
    .RAW_WIDTH (RAW_WIDTH),
    .LANE_SIZE (512)
  ) u_relocate (
    .clk               (clk),
    .rst_n             (rst_n),
    .region_read       (region_read),
    .region_write      (region_write),
    .region_address    (region_address),
    .region_write_data (region_write_data),
    .i_raw             (raw_index),
    .r2_entry          (region_entry),
    .x_index           (relocated_index),
    .x_in_region       (x_in_region),
    .test_select       (test_select),
    .test              (test[4]),
    .test_mismatch     (test_mismatch[4])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_op <= '0;
    end else begin
      r2_op <= r1_op;
    end
  end

  always_ff @(posedge clk) begin
    r2_index  <= r1_index;
    r2_length <= r1_length;
  end

  // --------------------------------------------------------------------------
  // Stage X: macro read address and enables
  // --------------------------------------------------------------------------

  // The read port flops also take maintenance indices, so the low bits of the
  // relocated index are added again here rather than taken from the
  // relocation's own X register.  An update is read before its region check
  // is known; an out-of-region read is discarded at M1.
  assign x_index_next = r2_op.update ? (region_entry[8:0] + r2_index) : r2_index;
  assign x_read_next  = r2_op.update | r2_op.sweep | r2_op.peek | r2_op.clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_op          <= '0;
      x_read_enable <= '0;
    end else begin
      x_op <= r2_op;
      for (int k = 0; k < MACROS; k++) begin
        x_read_enable[k] <= x_read_next & (x_index_next[8:7] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    x_index  <= x_index_next;
    x_length <= r2_length;
  end

  // --------------------------------------------------------------------------
  // Counter macros
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    ctr_sram_2p_128x64 u_sram (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_select       (test_select),
      .read_enable       (x_read_enable[k]),
      .read_address      (x_index[6:0]),
      .write_enable      (w_write_enable[k]),
      .write_address     (w_index[6:0]),
      .write_data        (w_word),
      .read_data         (macro_read_data[k]),
      .test_read_enable  (test[k].read_enable),
      .test_write_enable (test[k].write_enable),
      .test_address      (test[k].address),
      .test_data         (test[k].data),
      .test_compare      (test[k].compare),
      .test_expect       (test[k].expect_value),
      .test_mismatch     (test_mismatch[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stage M1: region result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_op     <= '0;
      oor_count <= '0;
    end else begin
      m1_op        <= x_op;
      m1_op.update <= x_op.update & x_in_region;
      if (x_op.update & ~x_in_region) begin
        oor_count <= oor_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    m1_index       <= x_index;
    m1_length      <= x_length;
    m1_read_select <= x_read_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_op <= '0;
    end else begin
      m2_op <= m1_op;
    end
  end

  always_ff @(posedge clk) begin
    m2_index       <= m1_index;
    m2_length      <= m1_length;
    m2_read_select <= m1_read_select;
  end

  // --------------------------------------------------------------------------
  // Stage M2: check and correct, forwarding match
  // --------------------------------------------------------------------------
  // One-hot select from flops keeps the macro multiplexer off the index decode
  always_comb begin
    read_word = '0;
    for (int k = 0; k < MACROS; k++) begin
      read_word = read_word | ({WORD_WIDTH{m2_read_select[k]}} & macro_read_data[k]);
    end
  end

  // Matches are taken one stage early against the ops that will sit in A, W
  // and the history registers when this op reaches C.
  assign match_c  = (c_op != '0) & (c_index == m2_index);
  assign match_a  = a_writer & (a_index == m2_index);
  assign match_w  = w_writer & (w_index == m2_index);
  assign match_h1 = h1_writer & (h1_index == m2_index);
  assign match_h2 = h2_writer & (h2_index == m2_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_op      <= '0;
      c_from_a  <= 1'b0;
      c_from_w  <= 1'b0;
      c_from_h1 <= 1'b0;
      c_from_h2 <= 1'b0;
      c_from_h3 <= 1'b0;
    end else begin
      c_op      <= m2_op;
      c_from_a  <= match_c;
      c_from_w  <= ~match_c & match_a;
      c_from_h1 <= ~match_c & ~match_a & match_w;
      c_from_h2 <= ~match_c & ~match_a & ~match_w & match_h1;
      c_from_h3 <= ~match_c & ~match_a & ~match_w & ~match_h1 & match_h2;
    end
  end

  // Only the syndrome is formed here; the bit is flipped in C, beside the
  // forwarding multiplexer, to keep this stage to the select and XOR tree.
  always_ff @(posedge clk) begin
    c_index    <= m2_index;
    c_length   <= m2_length;
    c_word     <= read_word[DATA_WIDTH-1:0];
    c_syndrome <= secded_syndrome(read_word);
  end

  // --------------------------------------------------------------------------
  // Stage C: correct, operand, add, sweep test
  // --------------------------------------------------------------------------
  assign c_data          = corrected_data(c_word, c_syndrome);
  assign c_corrected     = ($countones(c_syndrome) == 1) | ($countones(c_syndrome) == 3);
  assign c_uncorrectable = (c_syndrome != '0) & ~c_corrected;

  // Add-and-forward loop: the A value is gated by a select taken from flops,
  // and a clearing op at A forwards zero.  An uncorrectable read is not
  // zeroed in the operand but replaced at the end, where its late select is
  // still well ahead of the sum.
  assign c_forwarded = c_from_a | c_from_w | c_from_h1 | c_from_h2 | c_from_h3;
  assign take_a      = c_from_a & ~a_zero;
  assign take_read   = ~c_forwarded;
  assign c_read_lost = c_checked & c_uncorrectable;

  assign operand = ({DATA_WIDTH{take_a}}       & a_value)
                 | ({DATA_WIDTH{c_from_w}}     & w_word[DATA_WIDTH-1:0])
                 | ({DATA_WIDTH{c_from_h1}}    & h1_data)
                 | ({DATA_WIDTH{c_from_h2}}    & h2_data)
                 | ({DATA_WIDTH{c_from_h3}}    & h3_data)
                 | ({DATA_WIDTH{take_read}}    & c_data);

  assign packets_sum = operand[PACKET_WIDTH-1:0] + PACKET_WIDTH'(1);
  assign bytes_sum   = operand[DATA_WIDTH-1:PACKET_WIDTH] + BYTE_WIDTH'(c_length);

  always_comb begin
    if (c_read_lost & c_op.update) begin
      a_value_next = {BYTE_WIDTH'(c_length), PACKET_WIDTH'(1)};
    end else if (c_read_lost) begin
      a_value_next = '0;
    end else if (c_op.update) begin
      a_value_next = {bytes_sum, packets_sum};
    end else if (c_op.raw_write) begin
      a_value_next = host_write_data[DATA_WIDTH-1:0];
    end else begin
      a_value_next = operand;
    end
  end

  assign over_threshold = (operand[PACKET_WIDTH-1 -: 2] == 2'b11)
                        | (operand[DATA_WIDTH-1 -: 2] == 2'b11);

  always_ff @(posedge clk) begin
    a_index <= c_index;
    a_value <= a_value_next;
    a_over  <= over_threshold;
    a_due   <= ~c_read_lost & (over_threshold | (drain_busy & (operand != '0)));
    a_drain <= drain_busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_op <= '0;
    end else begin
      a_op <= c_op;
    end
  end

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------
  assign c_checked           = (c_op.update | c_op.sweep | c_op.peek | c_op.clear) & ~c_forwarded;
  assign corrected_event     = c_checked & c_corrected;
  assign uncorrectable_event = c_read_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (corrected_event) begin
        corrected_count <= corrected_count + 32'd1;
      end
      if (uncorrectable_event) begin
        uncorrectable_count <= uncorrectable_count + 32'd1;
      end
    end
  end

  // First uncorrectable index; a clear and an event together leave the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid    <= 1'b0;
      first_overflow <= 1'b0;
      first_index    <= '0;
    end else begin
      if (uncorr_first_clear) begin
        first_valid    <= 1'b0;
        first_overflow <= 1'b0;
      end
      if (uncorrectable_event) begin
        if (!first_valid || uncorr_first_clear) begin
          first_valid <= 1'b1;
          first_index <= c_index;
        end else begin
          first_overflow <= 1'b1;
        end
      end
    end
  end

  assign uncorr_first = {first_valid, first_overflow, 21'd0, first_index};

  // Pending uncorrectable record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_index <= '0;
    end else begin
      if (uncorrectable_event & (~pending_valid | pending_push)) begin
        pending_valid <= 1'b1;
        pending_index <= c_index;
      end else if (pending_push) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: sweep decision and record
  // --------------------------------------------------------------------------
  assign a_writer      = a_op != '0;
  assign sweep_push    = a_op.sweep & a_due & (free_count != 3'd0);
  assign sweep_advance = a_op.sweep & ~(a_due & (free_count == 3'd0));
  assign a_zero        = a_op.clear | sweep_push;

  always_comb begin
    if (a_op.clear) begin
      a_reason = REASON_HOST_CLEAR;
    end else if (a_over) begin
      a_reason = REASON_THRESHOLD;
    end else begin
      a_reason = REASON_DRAIN;
    end
  end

  assign a_record = {a_reason, a_index, a_value};

  // Sweep pointer and the single sweep op in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pointer <= '0;
      sweep_busy    <= 1'b0;
    end else begin
      if (sweep_advance) begin
        sweep_pointer <= sweep_pointer + 9'd1;
      end
      sweep_busy <= issue_sweep | (sweep_busy & ~a_op.sweep);
    end
  end

  // Drain lap: 512 advances of sweep ops that were tested while draining.
  // BIST entry ends a lap, since the memories are cleared behind it.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_flush) begin
      drain_busy   <= 1'b0;
      drain_visits <= '0;
    end else if (!drain_busy) begin
      if (drain_start) begin
        drain_busy   <= 1'b1;
        drain_visits <= '0;
      end
    end else if (sweep_advance & a_drain) begin
      drain_visits <= drain_visits + 9'd1;
      if (drain_visits == 9'd511) begin
        drain_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage W: write flops
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (a_op.raw_write) begin
      w_word <= host_write_data;
    end else if (a_zero) begin
      w_word <= '0;
    end else begin
      w_word <= secded_encode(a_value);
    end
    w_index <= a_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write_enable <= '0;
      w_host         <= 1'b0;
    end else begin
      for (int k = 0; k < MACROS; k++) begin
        w_write_enable[k] <= a_writer & (a_index[8:7] == 2'(k));
      end
      w_host <= a_op.peek | a_op.raw_write;
    end
  end

  assign w_writer       = w_write_enable != '0;
  assign host_done      = w_host;
  assign host_read_data = w_word;

  // --------------------------------------------------------------------------
  // History of written values
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_writer <= 1'b0;
      h2_writer <= 1'b0;
    end else begin
      h1_writer <= w_writer;
      h2_writer <= h1_writer;
    end
  end

  always_ff @(posedge clk) begin
    h1_data  <= w_word[DATA_WIDTH-1:0];
    h1_index <= w_index;
    h2_data  <= h1_data;
    h2_index <= h1_index;
    h3_data  <= h2_data;
  end

  // --------------------------------------------------------------------------
  // Spill queue
  // --------------------------------------------------------------------------

  // One write port: the A stage pushes first, the pending record waits for a
  // cycle without an A push.
  assign pending_push = pending_valid & ~sweep_push & ~a_op.clear & (free_count != 3'd0);
  assign queue_push   = sweep_push | pending_push;
  assign queue_record = (sweep_push | a_op.clear) ? a_record
                                                  : {REASON_UNCORRECTABLE, pending_index, {DATA_WIDTH{1'b0}}};

  ctr_spill_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .reserve       (issue_clear),
    .push          (queue_push),
    .push_reserved (a_op.clear),
    .push_record   (queue_record),
    .free_count    (free_count),
    .spill_valid   (spill_valid),
    .spill_data    (spill_data),
    .spill_credit  (spill_credit),
    .idle          (queue_idle)
  );

  assign spill_idle = queue_idle & ~pending_valid;

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign busy = i_update
              | issue_sweep
              | issue_nonposted
              | issue_clear
              | (r1_op != '0)
              | (r2_op != '0)
              | (x_op != '0)
              | (m1_op != '0)
              | (m2_op != '0)
              | (c_op != '0)
              | a_writer
              | w_writer;

endmodule
