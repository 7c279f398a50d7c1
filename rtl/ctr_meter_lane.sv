// ============================================================================
// ctr_meter_lane.sv
// Two-rate three-color meter lane
// ============================================================================

module ctr_meter_lane
  import ctr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              i_valid,
  input  logic              i_refused,
  input  logic              i_host_slot,
  input  logic              maint_enable,
  input  logic [51:0]       i_data,
  input  logic              region_read,
  input  logic              region_write,
  input  logic [5:0]        region_address,
  input  logic [20:0]       region_write_data,
  output logic [20:0]       region_entry,
  input  logic              host_request,
  input  logic [1:0]        host_op,
  input  logic [7:0]        host_index,
  input  logic [63:0]       host_write_data,
  output logic              host_done,
  output logic [63:0]       host_read_data,
  output logic [31:0]       oor_count,
  output logic [31:0]       corrected_count,
  output logic [31:0]       uncorrectable_count,
  output logic [31:0]       uncorr_first,
  input  logic              uncorr_first_clear,
  output logic              color_valid,
  output logic [1:0]        color_value,
  output logic              busy,
  input  logic              test_select,
  input  test_port_t [3:0]  test,
  output logic [3:0]        test_mismatch
);

  // --------------------------------------------------------------------------
  // Operations and bucket word fields
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    OP_NONE          = 3'd0,
    OP_UPDATE        = 3'd1,
    OP_UNMETERED     = 3'd2,
    OP_REFILL        = 3'd3,
    OP_BUCKET_PEEK   = 3'd4,
    OP_BUCKET_WRITE  = 3'd5,
    OP_PROFILE_PEEK  = 3'd6,
    OP_PROFILE_WRITE = 3'd7
  } op_t;

  localparam int TOKENS_WIDTH  = 2 * TOKEN_WIDTH;
  localparam int PROFILE_LSB   = 48;
  localparam int PROFILE_WIDTH = 6;
  localparam int DISTANCES     = 7;
  localparam int HISTORY       = 5;

  // Writes the bucket at W2
  function automatic logic writes_bucket(input op_t op);
    return (op == OP_UPDATE) || (op == OP_REFILL) || (op == OP_BUCKET_PEEK) || (op == OP_BUCKET_WRITE);
  endfunction

  // Uses the bucket value read at the end of X
  function automatic logic reads_bucket(input op_t op);
    return (op == OP_UPDATE) || (op == OP_REFILL) || (op == OP_BUCKET_PEEK);
  endfunction

  function automatic logic is_host(input op_t op);
    return (op == OP_BUCKET_PEEK) || (op == OP_BUCKET_WRITE) || (op == OP_PROFILE_PEEK) || (op == OP_PROFILE_WRITE);
  endfunction

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  op_t                          r1_op;
  logic [7:0]                   r1_index;
  logic [15:0]                  r1_length;

  op_t                          r2_op;
  logic [7:0]                   r2_index;
  logic [15:0]                  r2_length;

  op_t                          x_op;
  logic [7:0]                   x_bucket;
  logic [1:0]                   x_read_enable;
  logic [15:0]                  x_length;

  op_t                          m1_op;
  logic [7:0]                   m1_bucket;
  logic [15:0]                  m1_length;

  op_t                          m2_op;
  logic [7:0]                   m2_bucket;
  logic [15:0]                  m2_length;
  logic [DISTANCES-1:0]         m2_nearest;

  op_t                          c_op;
  logic [7:0]                   c_bucket;
  logic [15:0]                  c_length;
  logic [DISTANCES-1:0]         c_nearest;
  logic [TOKENS_WIDTH-1:0]      c_tokens;
  logic [CHECK_WIDTH-1:0]       c_syndrome;
  logic [PROFILE_WIDTH-1:0]     c_profile;
  logic                         c_profile_read;
  logic                         c_profile_write;
  logic                         c_corrected;
  logic                         c_uncorrectable;

  op_t                          p1_op;
  logic [7:0]                   p1_bucket;
  logic [15:0]                  p1_length;
  logic [DISTANCES-1:0]         p1_nearest;
  logic [TOKENS_WIDTH-1:0]      p1_tokens;
  logic [PROFILE_WIDTH-1:0]     p1_profile;

  op_t                          p2_op;
  logic [7:0]                   p2_bucket;
  logic [15:0]                  p2_length;
  logic [DISTANCES-1:0]         p2_nearest;
  logic                         p2_own;
  logic                         p2_update;
  logic                         p2_refill;
  logic                         p2_host_write;
  logic [TOKENS_WIDTH-1:0]      p2_tokens;
  logic [PROFILE_WIDTH-1:0]     p2_profile;

  op_t                          d_op;
  logic [7:0]                   d_bucket;
  logic [TOKENS_WIDTH-1:0]      d_tokens;
  logic [PROFILE_WIDTH-1:0]     d_profile;
  logic                         d_color_valid;
  logic [1:0]                   d_color;

  logic                         w2_writer;
  logic [7:0]                   w2_bucket;
  logic [1:0]                   w2_write_enable;
  logic [WORD_WIDTH-1:0]        w2_word;

  logic                         history_writer;
  logic [7:0]                   history_bucket;
  logic [HISTORY-1:0][TOKENS_WIDTH-1:0] history_tokens;
  logic [1:0][PROFILE_WIDTH-1:0] history_profile;

  logic [WORD_WIDTH-1:0]        host_word;
  logic                         host_busy;
  logic                         host_candidate;

  // --------------------------------------------------------------------------
  // Refill tickets
  // --------------------------------------------------------------------------
  logic [4:0] refill_timer;
  logic [1:0] ticket_count;
  logic [7:0] refill_pointer;
  logic       ticket_raise;
  logic       refill_issue;
  logic       host_issue;

  assign ticket_raise = (refill_timer == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_timer <= '0;
    end else begin
      refill_timer <= refill_timer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_count <= '0;
    end else if (!maint_enable) begin
      ticket_count <= '0;
    end else if (ticket_raise && !refill_issue) begin
      if (ticket_count != 2'd3) begin
        ticket_count <= ticket_count + 2'd1;
      end
    end else if (!ticket_raise && refill_issue) begin
      ticket_count <= ticket_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pointer <= '0;
    end else if (refill_issue) begin
      refill_pointer <= refill_pointer + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage I: update or maintenance candidate
  // --------------------------------------------------------------------------
  op_t        i_op;
  logic [7:0] i_index;
  op_t        host_kind;

  always_comb begin
    case (host_op)
      2'd0:    host_kind = OP_BUCKET_PEEK;
      2'd1:    host_kind = OP_BUCKET_WRITE;
      2'd2:    host_kind = OP_PROFILE_PEEK;
      default: host_kind = OP_PROFILE_WRITE;
    endcase
  end

  assign host_issue   = !i_valid && maint_enable && i_host_slot && host_candidate && host_request;
  assign refill_issue = !i_valid && maint_enable && !host_issue && (ticket_count != 2'd0);

  always_comb begin
    i_op    = OP_NONE;
    i_index = refill_pointer;
    if (i_valid) begin
      i_op    = i_refused ? OP_UNMETERED : OP_UPDATE;
      i_index = i_data[METER_LSB +: 8];
    end else if (host_issue) begin
      i_op    = host_kind;
      i_index = host_index;
    end else if (refill_issue) begin
      i_op    = OP_REFILL;
    end
  end

  // The request stays high through the host_done cycle, so the candidate is
  // held off until the busy flag has dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_busy      <= 1'b0;
      host_candidate <= 1'b0;
    end else begin
      host_busy      <= host_issue || (host_busy && !host_done);
      host_candidate <= host_request && !host_busy && !host_issue;
    end
  end

  // --------------------------------------------------------------------------
  // Stages R1, R2: region lookup
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_op <= OP_NONE;
      r2_op <= OP_NONE;
    end else begin
      r1_op <= i_op;
      r2_op <= r1_op;
    end
  end

  always_ff @(posedge clk) begin
    r1_index  <= i_index;
    r1_length <= i_data[LENGTH_LSB +: 16];
    r2_index  <= r1_index;
    r2_length <= r1_length;
  end

  logic [8:0] x_relocated_index;
  logic       x_in_region;

  ctr_relocate #(
    .RAW_WIDTH         (8),
    .LANE_SIZE         (256)
  ) u_relocate (
    .clk               (clk),
    .rst_n             (rst_n),
    .region_read       (region_read),
    .region_write      (region_write),
    .region_address    (region_address),
    .region_write_data (region_write_data),
    .i_raw             (i_data[METER_LSB +: 8]),
    .r2_entry          (region_entry),
    .x_index           (x_relocated_index),
    .x_in_region       (x_in_region),
    .test_select       (test_select),
    .test              (test[3]),
    .test_mismatch     (test_mismatch[3])
  );

  // --------------------------------------------------------------------------
  // Stage X: bucket read address
  // --------------------------------------------------------------------------

  // The bucket macros take their read port straight from X flops, so the low
  // eight bits of base + raw are formed here beside the relocation adder, and
  // the lookup's own relocated index is left unused. Only the entry's enable
  // gates the read; the full region check arrives with X and stops everything
  // after the read.
  logic [7:0] r2_bucket;
  logic       r2_read;

  assign r2_bucket = (r2_op == OP_UPDATE) ? (region_entry[7:0] + r2_index) : r2_index;
  assign r2_read   = ((r2_op == OP_UPDATE) && region_entry[18]) || (r2_op == OP_REFILL) || (r2_op == OP_BUCKET_PEEK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_op          <= OP_NONE;
      x_read_enable <= '0;
    end else begin
      x_op             <= r2_op;
      x_read_enable[0] <= r2_read && !r2_bucket[7];
      x_read_enable[1] <= r2_read && r2_bucket[7];
    end
  end

  always_ff @(posedge clk) begin
    x_bucket <= r2_bucket;
    x_length <= r2_length;
  end

  // --------------------------------------------------------------------------
  // Stage M1: region verdict, forwarding match
  // --------------------------------------------------------------------------
  op_t x_checked_op;

  assign x_checked_op = ((x_op == OP_UPDATE) && !x_in_region) ? OP_UNMETERED : x_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_op <= OP_NONE;
    end else begin
      m1_op <= x_checked_op;
    end
  end

  always_ff @(posedge clk) begin
    m1_bucket <= x_bucket;
    m1_length <= x_length;
  end

  // Older writers one cycle before they reach distances 1..7 of M2
  logic [DISTANCES-1:0] m1_match;
  logic [DISTANCES-1:0] m1_nearest;

  always_comb begin
    m1_match[0] = writes_bucket(m2_op) && (m2_bucket == m1_bucket);
    m1_match[1] = writes_bucket(c_op) && (c_bucket == m1_bucket);
    m1_match[2] = writes_bucket(p1_op) && (p1_bucket == m1_bucket);
    m1_match[3] = writes_bucket(p2_op) && (p2_bucket == m1_bucket);
    m1_match[4] = writes_bucket(d_op) && (d_bucket == m1_bucket);
    m1_match[5] = w2_writer && (w2_bucket == m1_bucket);
    m1_match[6] = history_writer && (history_bucket == m1_bucket);
  end

  always_comb begin
    m1_nearest = '0;
    for (int distance = DISTANCES - 1; distance >= 0; distance--) begin
      if (m1_match[distance]) begin
        m1_nearest = '0;
        m1_nearest[distance] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage M2: syndrome, profile index correction and forwarding
  // --------------------------------------------------------------------------
  logic [1:0][WORD_WIDTH-1:0] bucket_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_op      <= OP_NONE;
      m2_nearest <= '0;
    end else begin
      m2_op      <= m1_op;
      m2_nearest <= reads_bucket(m1_op) ? m1_nearest : '0;
    end
  end

  always_ff @(posedge clk) begin
    m2_bucket <= m1_bucket;
    m2_length <= m1_length;
  end

  logic [1:0][CHECK_WIDTH-1:0] bucket_syndrome;
  logic [1:0]               bucket_single;
  logic [1:0]               bucket_double;
  logic [PROFILE_LSB+PROFILE_WIDTH-1:0] m2_word;
  logic [CHECK_WIDTH-1:0]   m2_syndrome;
  logic                     m2_single;
  logic                     m2_double;
  logic                     m2_forwarded;
  logic                     m2_checked;
  logic [PROFILE_WIDTH-1:0] m2_read_profile;
  logic [PROFILE_WIDTH-1:0] m2_forward_profile;
  logic [PROFILE_WIDTH-1:0] m2_profile;

  // Syndromes and error flags of both macros are formed ahead of the macro
  // select, which keeps the select's fan-out off the XOR trees. Only the
  // profile index is corrected here; the tokens are corrected in C.
  for (genvar macro = 0; macro < 2; macro++) begin : g_check
    assign bucket_syndrome[macro] = secded_syndrome(bucket_read_data[macro]);
    assign bucket_single[macro]   = ($countones(bucket_syndrome[macro]) == 1) || ($countones(bucket_syndrome[macro]) == 3);
    assign bucket_double[macro]   = (bucket_syndrome[macro] != '0) && !bucket_single[macro];
  end

  assign m2_word            = m2_bucket[7] ? bucket_read_data[1][PROFILE_LSB+PROFILE_WIDTH-1:0] : bucket_read_data[0][PROFILE_LSB+PROFILE_WIDTH-1:0];
  assign m2_syndrome        = m2_bucket[7] ? bucket_syndrome[1] : bucket_syndrome[0];
  assign m2_single          = m2_bucket[7] ? bucket_single[1] : bucket_single[0];
  assign m2_double          = m2_bucket[7] ? bucket_double[1] : bucket_double[0];
  assign m2_forwarded       = |m2_nearest;
  assign m2_checked         = reads_bucket(m2_op) && !m2_forwarded;

  always_comb begin
    m2_read_profile = m2_word[PROFILE_LSB +: PROFILE_WIDTH];
    for (int bit_index = 0; bit_index < PROFILE_WIDTH; bit_index++) begin
      if (m2_syndrome == secded_column(PROFILE_LSB + bit_index)) begin
        m2_read_profile[bit_index] = !m2_read_profile[bit_index];
      end
    end
  end

  // A younger op just behind a bucket write must carry the index written
  always_comb begin
    m2_forward_profile = ({PROFILE_WIDTH{m2_nearest[0]}} & c_profile)
                       | ({PROFILE_WIDTH{m2_nearest[1]}} & p1_profile)
                       | ({PROFILE_WIDTH{m2_nearest[2]}} & p2_profile)
                       | ({PROFILE_WIDTH{m2_nearest[3]}} & d_profile)
                       | ({PROFILE_WIDTH{m2_nearest[4]}} & w2_word[PROFILE_LSB +: PROFILE_WIDTH])
                       | ({PROFILE_WIDTH{m2_nearest[5]}} & history_profile[0])
                       | ({PROFILE_WIDTH{m2_nearest[6]}} & history_profile[1]);
  end

  always_comb begin
    m2_profile = m2_read_profile;
    if (m2_op == OP_BUCKET_WRITE) begin
      m2_profile = host_word[PROFILE_LSB +: PROFILE_WIDTH];
    end else if (!reads_bucket(m2_op)) begin
      m2_profile = m2_bucket[PROFILE_WIDTH-1:0];
    end else if (m2_forwarded) begin
      m2_profile = m2_forward_profile;
    end else if (m2_double) begin
      m2_profile = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: profile macro address, token correction
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_op            <= OP_NONE;
      c_nearest       <= '0;
      c_profile_read  <= 1'b0;
      c_profile_write <= 1'b0;
      c_corrected     <= 1'b0;
      c_uncorrectable <= 1'b0;
    end else begin
      c_op            <= m2_op;
      c_nearest       <= m2_nearest;
      c_profile_read  <= (m2_op == OP_REFILL) || (m2_op == OP_PROFILE_PEEK);
      c_profile_write <= (m2_op == OP_PROFILE_WRITE);
      c_corrected     <= m2_checked && m2_single;
      c_uncorrectable <= m2_checked && m2_double;
    end
  end

  always_ff @(posedge clk) begin
    c_bucket   <= m2_bucket;
    c_length   <= m2_length;
    c_tokens   <= m2_word[TOKENS_WIDTH-1:0];
    c_syndrome <= m2_syndrome;
    c_profile  <= m2_profile;
  end

  // Token correction; an uncorrectable read gives zero tokens
  logic [TOKENS_WIDTH-1:0] c_checked_tokens;

  always_comb begin
    c_checked_tokens = c_tokens;
    for (int bit_index = 0; bit_index < TOKENS_WIDTH; bit_index++) begin
      if (c_syndrome == secded_column(bit_index)) begin
        c_checked_tokens[bit_index] = !c_checked_tokens[bit_index];
      end
    end
    if (c_uncorrectable) begin
      c_checked_tokens = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Stages P1, P2: profile read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_op      <= OP_NONE;
      p1_nearest <= '0;
      p2_op      <= OP_NONE;
      p2_nearest <= '0;
    end else begin
      p1_op      <= c_op;
      p1_nearest <= c_nearest;
      p2_op      <= p1_op;
      p2_nearest <= p1_nearest;
    end
  end

  // Decoded a stage early for the token loop
  always_ff @(posedge clk) begin
    p2_own        <= (p1_nearest == '0);
    p2_update     <= (p1_op == OP_UPDATE);
    p2_refill     <= (p1_op == OP_REFILL);
    p2_host_write <= (p1_op == OP_BUCKET_WRITE);
  end

  always_ff @(posedge clk) begin
    p1_bucket  <= c_bucket;
    p1_length  <= c_length;
    p1_tokens  <= c_checked_tokens;
    p1_profile <= c_profile;
    p2_bucket  <= p1_bucket;
    p2_length  <= p1_length;
    p2_tokens  <= p1_tokens;
    p2_profile <= p1_profile;
  end

  // --------------------------------------------------------------------------
  // Token forwarding and decision (one-cycle loop through D)
  // --------------------------------------------------------------------------
  logic [WORD_WIDTH-1:0]   profile_read_data;
  logic [TOKENS_WIDTH-1:0] p2_operand;

  always_comb begin
    p2_operand = ({TOKENS_WIDTH{p2_own}} & p2_tokens)
               | ({TOKENS_WIDTH{p2_nearest[0]}} & d_tokens)
               | ({TOKENS_WIDTH{p2_nearest[1]}} & w2_word[TOKENS_WIDTH-1:0]);
    for (int slot = 0; slot < HISTORY; slot++) begin
      p2_operand = p2_operand | ({TOKENS_WIDTH{p2_nearest[slot+2]}} & history_tokens[slot]);
    end
  end

  // Committed and peak operands
  logic [TOKEN_WIDTH-1:0] committed;
  logic [TOKEN_WIDTH-1:0] peak;

  assign committed = p2_operand[0 +: TOKEN_WIDTH];
  assign peak      = p2_operand[TOKEN_WIDTH +: TOKEN_WIDTH];

  // Update: color-blind two-rate decision
  logic [TOKEN_WIDTH:0]   committed_taken;
  logic [TOKEN_WIDTH:0]   peak_taken;
  logic                   peak_short;
  logic                   committed_short;

  assign committed_taken = {1'b0, committed} - {9'd0, p2_length};
  assign peak_taken      = {1'b0, peak} - {9'd0, p2_length};
  assign committed_short = committed_taken[TOKEN_WIDTH];
  assign peak_short      = peak_taken[TOKEN_WIDTH];

  // Refill: the bursts less the rates come from the profile alone, so the
  // saturation compare runs beside the add instead of after it. A sum that
  // wraps 24 bits is always above the burst, so its carry is not kept.
  logic [15:0]            committed_rate;
  logic [15:0]            peak_rate;
  logic [TOKEN_WIDTH-1:0] committed_burst;
  logic [TOKEN_WIDTH-1:0] peak_burst;
  logic signed [TOKEN_WIDTH+1:0] committed_room;
  logic signed [TOKEN_WIDTH+1:0] peak_room;
  logic [TOKEN_WIDTH-1:0] committed_sum;
  logic [TOKEN_WIDTH-1:0] peak_sum;
  logic                   committed_full;
  logic                   peak_full;

  assign committed_rate  = profile_read_data[15:0];
  assign peak_rate       = profile_read_data[31:16];
  assign committed_burst = {profile_read_data[47:32], 8'h00};
  assign peak_burst      = {profile_read_data[63:48], 8'h00};
  assign committed_room  = $signed({2'b00, committed_burst}) - $signed({10'd0, committed_rate});
  assign peak_room       = $signed({2'b00, peak_burst}) - $signed({10'd0, peak_rate});
  assign committed_sum   = committed + {8'd0, committed_rate};
  assign peak_sum        = peak + {8'd0, peak_rate};
  assign committed_full  = $signed({2'b00, committed}) > committed_room;
  assign peak_full       = $signed({2'b00, peak}) > peak_room;

  logic [TOKEN_WIDTH-1:0] next_committed;
  logic [TOKEN_WIDTH-1:0] next_peak;
  logic [1:0]             next_color;

  always_comb begin
    next_committed = committed;
    next_peak      = peak;
    next_color     = COLOR_NONE;
    if (p2_update) begin
      if (peak_short) begin
        next_color = COLOR_RED;
      end else if (committed_short) begin
        next_color = COLOR_YELLOW;
        next_peak  = peak_taken[TOKEN_WIDTH-1:0];
      end else begin
        next_color     = COLOR_GREEN;
        next_peak      = peak_taken[TOKEN_WIDTH-1:0];
        next_committed = committed_taken[TOKEN_WIDTH-1:0];
      end
    end else if (p2_refill) begin
      next_committed = committed_full ? committed_burst : committed_sum;
      next_peak      = peak_full ? peak_burst : peak_sum;
    end else if (p2_host_write) begin
      next_committed = host_word[0 +: TOKEN_WIDTH];
      next_peak      = host_word[TOKEN_WIDTH +: TOKEN_WIDTH];
    end
  end

  // --------------------------------------------------------------------------
  // Stage D: color and new tokens
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_op          <= OP_NONE;
      d_color_valid <= 1'b0;
      d_color       <= COLOR_NONE;
    end else begin
      d_op          <= p2_op;
      d_color_valid <= (p2_op == OP_UPDATE) || (p2_op == OP_UNMETERED);
      d_color       <= next_color;
    end
  end

  always_ff @(posedge clk) begin
    d_bucket  <= p2_bucket;
    d_tokens  <= {next_peak, next_committed};
    d_profile <= p2_profile;
  end

  assign color_valid = d_color_valid;
  assign color_value = d_color;

  // --------------------------------------------------------------------------
  // Stage W2: bucket write
  // --------------------------------------------------------------------------
  logic [WORD_WIDTH-1:0] d_word;

  assign d_word = (d_op == OP_BUCKET_WRITE) ? host_word : secded_encode({2'b00, d_profile, d_tokens});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_writer       <= 1'b0;
      w2_write_enable <= '0;
    end else begin
      w2_writer          <= writes_bucket(d_op);
      w2_write_enable[0] <= writes_bucket(d_op) && !d_bucket[7];
      w2_write_enable[1] <= writes_bucket(d_op) && d_bucket[7];
    end
  end

  always_ff @(posedge clk) begin
    w2_bucket <= d_bucket;
    w2_word   <= d_word;
  end

  // --------------------------------------------------------------------------
  // Written buckets, distances 3..7
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_writer <= 1'b0;
    end else begin
      history_writer <= w2_writer;
    end
  end

  // Only distance 3 is still matched at M1; the rest just carry data
  always_ff @(posedge clk) begin
    history_bucket     <= w2_bucket;
    history_tokens     <= {history_tokens[HISTORY-2:0], w2_word[TOKENS_WIDTH-1:0]};
    history_profile[0] <= w2_word[PROFILE_LSB +: PROFILE_WIDTH];
    history_profile[1] <= history_profile[0];
  end

  // --------------------------------------------------------------------------
  // Host word and completion
  // --------------------------------------------------------------------------

  // One register carries the write data of the host op in flight and later
  // its peek result, because only one host op is outstanding.
  always_ff @(posedge clk) begin
    if (host_issue && host_op[0]) begin
      host_word <= host_write_data;
    end else if (p2_op == OP_PROFILE_PEEK) begin
      host_word <= profile_read_data;
    end else if (d_op == OP_BUCKET_PEEK) begin
      host_word <= d_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_done <= 1'b0;
    end else begin
      host_done <= is_host(d_op);
    end
  end

  assign host_read_data = host_word;

  // --------------------------------------------------------------------------
  // Bucket and profile macros
  // --------------------------------------------------------------------------
  for (genvar macro = 0; macro < 2; macro++) begin : g_bucket
    ctr_sram_2p_128x64 u_bucket (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_select       (test_select),
      .read_enable       (x_read_enable[macro]),
      .read_address      (x_bucket[6:0]),
      .write_enable      (w2_write_enable[macro]),
      .write_address     (w2_bucket[6:0]),
      .write_data        (w2_word),
      .read_data         (bucket_read_data[macro]),
      .test_read_enable  (test[macro].read_enable),
      .test_write_enable (test[macro].write_enable),
      .test_address      (test[macro].address),
      .test_data         (test[macro].data),
      .test_compare      (test[macro].compare),
      .test_expect       (test[macro].expect_value),
      .test_mismatch     (test_mismatch[macro])
    );
  end

  ctr_sram_2p_64x64 u_profile (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_select       (test_select),
    .read_enable       (c_profile_read),
    .read_address      (c_profile),
    .write_enable      (c_profile_write),
    .write_address     (c_profile),
    .write_data        (host_word),
    .read_data         (profile_read_data),
    .test_read_enable  (test[2].read_enable),
    .test_write_enable (test[2].write_enable),
    .test_address      (test[2].address[5:0]),
    .test_data         (test[2].data),
    .test_compare      (test[2].compare),
    .test_expect       (test[2].expect_value),
    .test_mismatch     (test_mismatch[2])
  );

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic       uncorr_valid;
  logic       uncorr_overflow;
  logic [7:0] uncorr_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oor_count           <= '0;
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else begin
      if ((x_op == OP_UPDATE) && !x_in_region) begin
        oor_count <= oor_count + 32'd1;
      end
      if (c_corrected) begin
        corrected_count <= corrected_count + 32'd1;
      end
      if (c_uncorrectable) begin
        uncorrectable_count <= uncorrectable_count + 32'd1;
      end
    end
  end

  // An error in the cycle of a clear is kept as the new first index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorr_valid    <= 1'b0;
      uncorr_overflow <= 1'b0;
      uncorr_index    <= '0;
    end else if (c_uncorrectable && (!uncorr_valid || uncorr_first_clear)) begin
      uncorr_valid    <= 1'b1;
      uncorr_overflow <= 1'b0;
      uncorr_index    <= c_bucket;
    end else if (c_uncorrectable) begin
      uncorr_overflow <= 1'b1;
    end else if (uncorr_first_clear) begin
      uncorr_valid    <= 1'b0;
      uncorr_overflow <= 1'b0;
    end
  end

  assign uncorr_first = {uncorr_valid, uncorr_overflow, 21'd0, 1'b0, uncorr_index};

  // --------------------------------------------------------------------------
  // Lane activity
  // --------------------------------------------------------------------------
  // Refused and unmetered updates touch no macro, so they leave the lane quiet
  assign busy = ((r1_op != OP_NONE) && (r1_op != OP_UNMETERED))
             || ((r2_op != OP_NONE) && (r2_op != OP_UNMETERED))
             || ((x_op != OP_NONE) && (x_op != OP_UNMETERED))
             || ((m1_op != OP_NONE) && (m1_op != OP_UNMETERED))
             || ((m2_op != OP_NONE) && (m2_op != OP_UNMETERED))
             || ((c_op != OP_NONE) && (c_op != OP_UNMETERED))
             || ((p1_op != OP_NONE) && (p1_op != OP_UNMETERED))
             || ((p2_op != OP_NONE) && (p2_op != OP_UNMETERED))
             || ((d_op != OP_NONE) && (d_op != OP_UNMETERED))
             || w2_writer
             || host_busy;

endmodule
