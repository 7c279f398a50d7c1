// ============================================================================
// ctr_model_pkg.sv
// Transaction-level reference model of the counter bank
// ============================================================================

package ctr_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and encodings
  // --------------------------------------------------------------------------
  localparam int PIPES          = 8;
  localparam int COUNTER_LANES  = 4;
  localparam int REGION_LANES   = 5;
  localparam int METER_LANE     = 4;
  localparam int COUNTERS       = 512;
  localparam int BUCKETS        = 256;
  localparam int PROFILES       = 64;
  localparam int TENANTS        = 64;
  localparam int MACROS         = 24;
  localparam int COLOR_LATENCY  = 12;
  localparam int REFILL_PERIOD  = 32;

  localparam longint unsigned PACKET_MASK      = 64'h0000_0000_000F_FFFF;
  localparam longint unsigned BYTE_MASK        = 64'h0000_000F_FFFF_FFFF;
  localparam longint unsigned PACKET_THRESHOLD = 64'h0000_0000_000C_0000;
  localparam longint unsigned BYTE_THRESHOLD   = 64'h0000_000C_0000_0000;
  localparam int unsigned     TOKEN_MASK       = 32'h00FF_FFFF;

  localparam int REASON_THRESHOLD     = 0;
  localparam int REASON_DRAIN         = 1;
  localparam int REASON_HOST_CLEAR    = 2;
  localparam int REASON_UNCORRECTABLE = 3;

  localparam int COLOR_GREEN  = 0;
  localparam int COLOR_YELLOW = 1;
  localparam int COLOR_RED    = 2;
  localparam int COLOR_NONE   = 3;

  localparam logic [31:0] ID_VALUE = 32'h4354_5201;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  typedef enum int {
    REG_INVALID,
    REG_ID,
    REG_CONFIG,
    REG_BIST_STATUS,
    REG_BIST_CYCLES,
    REG_SPILL_BEATS,
    REG_STATUS,
    REG_STATUS_CLEAR,
    REG_REFUSED,
    REG_WDATA_HI,
    REG_PEEK_HI,
    REG_DRAIN,
    REG_POSTED,
    REG_OOR,
    REG_CORRECTED,
    REG_UNCORRECTABLE,
    REG_UNCORR_FIRST,
    REG_BIST_RESULT,
    REG_REGION,
    REG_COUNTER,
    REG_COUNTER_HI,
    REG_CLEAR,
    REG_BUCKET,
    REG_BUCKET_HI,
    REG_PROFILE,
    REG_PROFILE_HI
  } register_kind_t;

  typedef struct {
    register_kind_t kind;
    bit             error;
    bit             memory;
    int             partition;
    int             lane;
    int             index;
  } register_decode_t;

  function automatic logic [19:0] partition_address(int partition, int offset);
    return {1'b0, 3'(partition), 16'(offset)};
  endfunction

  function automatic logic [19:0] top_address(int offset);
    return {4'b1000, 16'(offset)};
  endfunction

  function automatic logic [19:0] region_address(int partition, int lane, int tenant);
    return partition_address(partition, 'h400 + 'h100 * lane + 4 * tenant);
  endfunction

  function automatic logic [19:0] counter_address(int partition, int lane, int index);
    return partition_address(partition, 'h4000 + 'h1000 * lane + 8 * index);
  endfunction

  function automatic logic [19:0] clear_address(int partition, int lane, int index);
    return partition_address(partition, 'h8000 + 'h800 * lane + 4 * index);
  endfunction

  function automatic logic [19:0] bucket_address(int partition, int bucket);
    return partition_address(partition, 'hA000 + 8 * bucket);
  endfunction

  function automatic logic [19:0] profile_address(int partition, int profile);
    return partition_address(partition, 'hA800 + 8 * profile);
  endfunction

  // Static decode; init, BIST, reset and the posted limit are the caller's
  function automatic register_decode_t decode_register(logic [19:0] address, bit write, int lanes);
    register_decode_t result;
    int offset;
    result.kind      = REG_INVALID;
    result.error     = 1'b1;
    result.memory    = 1'b0;
    result.partition = -1;
    result.lane      = 0;
    result.index     = 0;
    offset           = int'(address[15:0]);

    if (address[1:0] != 2'b00) begin
      return result;
    end

    // Top registers
    if (address[19]) begin
      if (address[18:16] != 3'b000) begin
        return result;
      end
      case (offset)
        'h00: result.kind = REG_ID;
        'h04: result.kind = REG_CONFIG;
        'h08: result.kind = REG_BIST_STATUS;
        'h0C: result.kind = REG_BIST_CYCLES;
        'h10: result.kind = REG_SPILL_BEATS;
        default: result.kind = REG_INVALID;
      endcase
      result.error = (result.kind == REG_INVALID) || write;
      return result;
    end

    // Partition registers
    result.partition = int'(address[18:16]);
    if (offset < 'h20) begin
      case (offset)
        'h00: result.kind = REG_STATUS;
        'h04: result.kind = REG_STATUS_CLEAR;
        'h08: result.kind = REG_REFUSED;
        'h0C: result.kind = REG_WDATA_HI;
        'h10: result.kind = REG_PEEK_HI;
        'h14: result.kind = REG_DRAIN;
        'h18: result.kind = REG_POSTED;
        default: result.kind = REG_INVALID;
      endcase
    end else if (offset < 'h70) begin
      result.lane = (offset - 'h20) / 'h10;
      case ((offset - 'h20) % 'h10)
        'h0: result.kind = REG_OOR;
        'h4: result.kind = REG_CORRECTED;
        'h8: result.kind = REG_UNCORRECTABLE;
        default: result.kind = REG_UNCORR_FIRST;
      endcase
      if (result.lane < METER_LANE && result.lane >= lanes) begin
        result.kind = REG_INVALID;
      end
    end else if (offset >= 'h100 && offset < 'h160) begin
      result.kind  = REG_BIST_RESULT;
      result.index = (offset - 'h100) / 4;
    end else if (offset >= 'h400 && offset < 'h900) begin
      result.kind  = REG_REGION;
      result.lane  = (offset - 'h400) / 'h100;
      result.index = ((offset - 'h400) % 'h100) / 4;
      if (result.lane < METER_LANE && result.lane >= lanes) begin
        result.kind = REG_INVALID;
      end
    end else if (offset >= 'h4000 && offset < 'h8000) begin
      result.lane  = (offset - 'h4000) / 'h1000;
      result.index = ((offset - 'h4000) % 'h1000) / 8;
      result.kind  = offset[2] ? REG_COUNTER_HI : REG_COUNTER;
      if (result.lane >= lanes) begin
        result.kind = REG_INVALID;
      end
    end else if (offset >= 'h8000 && offset < 'hA000) begin
      result.lane  = (offset - 'h8000) / 'h800;
      result.index = ((offset - 'h8000) % 'h800) / 4;
      result.kind  = REG_CLEAR;
      if (result.lane >= lanes) begin
        result.kind = REG_INVALID;
      end
    end else if (offset >= 'hA000 && offset < 'hA800) begin
      result.index = (offset - 'hA000) / 8;
      result.kind  = offset[2] ? REG_BUCKET_HI : REG_BUCKET;
    end else if (offset >= 'hA800 && offset < 'hAA00) begin
      result.index = (offset - 'hA800) / 8;
      result.kind  = offset[2] ? REG_PROFILE_HI : REG_PROFILE;
    end

    // Access rights
    case (result.kind)
      REG_INVALID: result.error = 1'b1;
      REG_STATUS_CLEAR, REG_CLEAR: result.error = !write;
      REG_WDATA_HI, REG_DRAIN, REG_UNCORR_FIRST, REG_REGION,
      REG_COUNTER, REG_BUCKET, REG_PROFILE: result.error = 1'b0;
      default: result.error = write;
    endcase

    case (result.kind)
      REG_REGION, REG_COUNTER, REG_CLEAR, REG_BUCKET, REG_PROFILE: result.memory = 1'b1;
      REG_DRAIN: result.memory = write;
      default: result.memory = 1'b0;
    endcase
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // SEC-DED (64,56)
  // --------------------------------------------------------------------------
  function automatic logic [7:0] secded_column(int index);
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        if (found == index) begin
          return 8'(value);
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] check_bits(logic [55:0] data);
    logic [7:0] check;
    int found;
    check = '0;
    found = 0;
    for (int value = 0; value < 256 && found < 56; value++) begin
      if ($countones(8'(value)) == 3) begin
        if (data[found]) begin
          check ^= 8'(value);
        end
        found++;
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] encode(logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  typedef enum int {ECC_CLEAN, ECC_CORRECTED, ECC_UNCORRECTABLE} ecc_result_t;

  // Data as an op would see it after the check
  function automatic logic [55:0] decode(logic [63:0] word, output ecc_result_t result);
    logic [7:0]  syndrome;
    logic [55:0] data;
    syndrome = word[63:56] ^ check_bits(word[55:0]);
    data     = word[55:0];
    if (syndrome == 8'h00) begin
      result = ECC_CLEAN;
      return data;
    end
    if ($countones(syndrome) == 1) begin
      result = ECC_CORRECTED;
      return data;
    end
    if ($countones(syndrome) == 3) begin
      for (int bit_index = 0; bit_index < 56; bit_index++) begin
        if (secded_column(bit_index) == syndrome) begin
          data[bit_index] = ~data[bit_index];
        end
      end
      result = ECC_CORRECTED;
      return data;
    end
    result = ECC_UNCORRECTABLE;
    return '0;
  endfunction

  function automatic logic [55:0] counter_data(longint unsigned packets, longint unsigned bytes);
    return {36'(bytes), 20'(packets)};
  endfunction

  function automatic logic [55:0] bucket_data(int unsigned tc, int unsigned tp, int profile);
    return {2'b00, 6'(profile), 24'(tp), 24'(tc)};
  endfunction

  // --------------------------------------------------------------------------
  // Region entries and relocation
  // --------------------------------------------------------------------------
  function automatic logic [20:0] region_entry(int base, int limit, bit enable);
    logic [20:0] entry;
    entry        = '0;
    entry[8:0]   = 9'(base);
    entry[17:9]  = 9'(limit);
    entry[18]    = enable;
    entry[19]    = ^entry[8:0];
    entry[20]    = ^entry[18:9];
    return entry;
  endfunction

  function automatic int raw_index(logic [51:0] update, int lane);
    case (lane)
      0: return int'(update[36:24]);
      1: return int'({update[45:40], update[39:37]});
      2: return int'(update[45:40]);
      3: return int'(update[39:37]);
      default: return int'(update[23:16]);
    endcase
  endfunction

  function automatic bit relocate(logic [20:0] entry, int raw, int lane, output int index);
    int sum;
    int size;
    bit parity_good;
    size        = (lane == METER_LANE) ? BUCKETS : COUNTERS;
    sum         = int'(entry[8:0]) + raw;
    parity_good = ((^entry[8:0]) == entry[19]) && ((^entry[18:9]) == entry[20]);
    index       = sum;
    return entry[18] && parity_good && (sum <= int'(entry[17:9])) && (sum < size);
  endfunction

  function automatic logic [51:0] make_update(int tenant, int port, int traffic_class,
                                              int flow, int meter, int length);
    return {6'(tenant), 6'(port), 3'(traffic_class), 13'(flow), 8'(meter), 16'(length)};
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  class ctr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int count);
      if (count <= 0) begin
        return 0;
      end
      return int'(next() % longint'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Meter state
  // --------------------------------------------------------------------------
  // A candidate is one state that the bucket may hold, given the refills
  // and host writes whose time is not fixed at the ports.
  typedef struct packed {
    logic [23:0] tc;
    logic [23:0] tp;
    logic [5:0]  profile;
    logic [3:0]  refills;
    logic [15:0] applied;
  } bucket_candidate_t;

  typedef struct {
    int              bucket;
    logic [63:0]     word;
    longint          start_cycle;
    longint          end_cycle;
    int              slot;
  } bucket_write_t;

  typedef struct {
    logic [63:0]     value;
    longint          start_cycle;
    longint          end_cycle;
  } profile_version_t;

  typedef struct {
    logic [20:0]     value;
    longint          cycle;
  } region_version_t;

  typedef struct {
    int              index;
    bit              optional;
  } clear_expect_t;

  typedef enum int {UPDATE_MISMATCH, UPDATE_COUNTED, UPDATE_REFUSED, UPDATE_AMBIGUOUS} update_status_t;

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  class ctr_model;
    int lanes;
    int error_count;
    int max_messages;

    // Regions, with the cycle from which each value holds
    region_version_t  region_history[PIPES][REGION_LANES][TENANTS][$];

    // Counters: exact count, host copy, touched flag
    longint unsigned  count_packets[PIPES][COUNTER_LANES][COUNTERS];
    longint unsigned  count_bytes[PIPES][COUNTER_LANES][COUNTERS];
    longint unsigned  host_packets[PIPES][COUNTER_LANES][COUNTERS];
    longint unsigned  host_bytes[PIPES][COUNTER_LANES][COUNTERS];
    bit               touched[PIPES][COUNTER_LANES][COUNTERS];

    // Events
    longint unsigned  oor_definite[PIPES][REGION_LANES];
    longint unsigned  refused_definite[PIPES];
    longint unsigned  ambiguous[PIPES];
    longint unsigned  corrected_expected[PIPES][REGION_LANES];
    longint unsigned  uncorrectable_expected[PIPES][REGION_LANES];

    // Meter
    bucket_candidate_t candidates[PIPES][BUCKETS][$];
    bucket_write_t     bucket_writes[PIPES][$];
    profile_version_t  profile_history[PIPES][PROFILES][$];
    int                next_write_slot[PIPES];
    longint            last_idle[PIPES];
    longint            last_op[PIPES][BUCKETS];
    longint            epoch_start_min[PIPES];
    longint            epoch_start_max[PIPES];
    bit                refill_timing_known[PIPES];

    // Records
    clear_expect_t     clear_expected[PIPES][COUNTER_LANES][$];
    int                uncorrectable_allowed[PIPES][COUNTER_LANES][$];
    bit                drain_open[PIPES][COUNTER_LANES];
    longint unsigned   records[PIPES][COUNTER_LANES][4];
    int                last_index[PIPES][COUNTER_LANES];

    function new(int lanes_present);
      lanes        = lanes_present;
      error_count  = 0;
      max_messages = 40;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        wipe_all(pipe, 0, 0, 0);
        reset_events(pipe);
        refill_timing_known[pipe] = 1'b1;
      end
    endfunction

    function void error(string text);
      error_count++;
      if (error_count <= max_messages) begin
        $display("ERROR model: %s", text);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------
    // Every macro word reads as zero after reset and after BIST.
    function void wipe_all(int pipe, longint cycle, longint init_end_min, longint init_end_max);
      for (int lane = 0; lane < REGION_LANES; lane++) begin
        for (int tenant = 0; tenant < TENANTS; tenant++) begin
          write_region(pipe, lane, tenant, '0, cycle);
        end
      end
      for (int lane = 0; lane < COUNTER_LANES; lane++) begin
        for (int index = 0; index < COUNTERS; index++) begin
          count_packets[pipe][lane][index] = 0;
          count_bytes[pipe][lane][index]   = 0;
          host_packets[pipe][lane][index]  = 0;
          host_bytes[pipe][lane][index]    = 0;
          touched[pipe][lane][index]       = 1'b0;
        end
        clear_expected[pipe][lane].delete();
        uncorrectable_allowed[pipe][lane].delete();
        drain_open[pipe][lane] = 1'b0;
        last_index[pipe][lane] = -1;
        for (int reason = 0; reason < 4; reason++) begin
          records[pipe][lane][reason] = 0;
        end
      end
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        bucket_candidate_t zero;
        zero = '0;
        candidates[pipe][bucket].delete();
        candidates[pipe][bucket].push_back(zero);
      end
      for (int profile = 0; profile < PROFILES; profile++) begin
        profile_version_t version;
        profile_history[pipe][profile].delete();
        version.value       = '0;
        version.start_cycle = 0;
        version.end_cycle   = 0;
        profile_history[pipe][profile].push_back(version);
      end
      bucket_writes[pipe].delete();
      next_write_slot[pipe] = 0;
      last_idle[pipe]       = cycle;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        last_op[pipe][bucket] = cycle;
      end
      epoch_start_min[pipe] = init_end_min;
      epoch_start_max[pipe] = init_end_max;
    endfunction

    function void reset_events(int pipe);
      for (int lane = 0; lane < REGION_LANES; lane++) begin
        oor_definite[pipe][lane]           = 0;
        corrected_expected[pipe][lane]     = 0;
        uncorrectable_expected[pipe][lane] = 0;
      end
      refused_definite[pipe] = 0;
      ambiguous[pipe]        = 0;
    endfunction

    // Core reset: tables, counts, queues and event counters start again
    function void core_reset(int pipe, longint cycle, longint init_end_min, longint init_end_max);
      wipe_all(pipe, cycle, init_end_min, init_end_max);
      reset_events(pipe);
      refill_timing_known[pipe] = 1'b1;
    endfunction

    // BIST: memories zeroed, event counters kept, refill pointer unknown
    function void bist_wipe(int pipe, longint cycle);
      wipe_all(pipe, cycle, cycle, cycle);
      refill_timing_known[pipe] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Regions
    // ------------------------------------------------------------------------
    function void write_region(int pipe, int lane, int tenant, logic [20:0] value, longint cycle);
      region_version_t version;
      version.value = value;
      version.cycle = cycle;
      region_history[pipe][lane][tenant].push_back(version);
      while (region_history[pipe][lane][tenant].size() > 8) begin
        void'(region_history[pipe][lane][tenant].pop_front());
      end
    endfunction

    function logic [20:0] region_at(int pipe, int lane, int tenant, longint cycle);
      logic [20:0] value;
      value = region_history[pipe][lane][tenant][0].value;
      for (int position = 0; position < region_history[pipe][lane][tenant].size(); position++) begin
        if (region_history[pipe][lane][tenant][position].cycle <= cycle) begin
          value = region_history[pipe][lane][tenant][position].value;
        end
      end
      return value;
    endfunction

    function logic [20:0] region_now(int pipe, int lane, int tenant);
      int last;
      last = region_history[pipe][lane][tenant].size() - 1;
      return region_history[pipe][lane][tenant][last].value;
    endfunction

    // In-region flag and index of one lane for an update at a cycle
    function bit lookup(int pipe, int lane, logic [51:0] update, longint cycle, output int index);
      logic [20:0] entry;
      entry = region_at(pipe, lane, int'(update[51:46]), cycle);
      return relocate(entry, raw_index(update, lane), lane, index);
    endfunction

    // ------------------------------------------------------------------------
    // Profiles
    // ------------------------------------------------------------------------
    // The write lands somewhere in [start, end]; later refills use it.
    function void write_profile(int pipe, int profile, logic [63:0] value,
                                longint start_cycle, longint end_cycle);
      profile_version_t version;
      version.value       = value;
      version.start_cycle = start_cycle;
      version.end_cycle   = end_cycle;
      profile_history[pipe][profile].push_back(version);
    endfunction

    // Values a profile may hold at some cycle of [first, last]
    function void profile_options(int pipe, int profile, longint first, longint last, ref logic [63:0] options[$]);
      int newest_certain;
      options.delete();
      newest_certain = 0;
      for (int position = 0; position < profile_history[pipe][profile].size(); position++) begin
        if (profile_history[pipe][profile][position].end_cycle < first) begin
          newest_certain = position;
        end
      end
      options.push_back(profile_history[pipe][profile][newest_certain].value);
      for (int position = newest_certain + 1; position < profile_history[pipe][profile].size(); position++) begin
        if (profile_history[pipe][profile][position].start_cycle <= last) begin
          options.push_back(profile_history[pipe][profile][position].value);
        end
      end
    endfunction

    function logic [63:0] profile_now(int pipe, int profile);
      int last;
      last = profile_history[pipe][profile].size() - 1;
      return profile_history[pipe][profile][last].value;
    endfunction

    // ------------------------------------------------------------------------
    // Refill bounds
    // ------------------------------------------------------------------------
    // Refill n (counted from the end of init) is served within a window
    // around epoch + 32 n, because a ticket is raised every 32 cycles and a
    // maintenance slot comes at least every 16.
    function int refill_cap(int pipe, int bucket, longint cycle);
      longint earliest;
      int count;
      if (!refill_timing_known[pipe]) begin
        return 4;
      end
      count = 0;
      for (int lap = 0; lap < 4; lap++) begin
        earliest = epoch_start_min[pipe] + longint'(REFILL_PERIOD) * (lap * BUCKETS + bucket) - 2 * REFILL_PERIOD;
        if (earliest <= cycle) begin
          count++;
        end
      end
      return count;
    endfunction

    // Cycles in which refill number lap of a bucket may be served
    function void refill_window(int pipe, int bucket, int lap, longint cycle, output longint first, output longint last);
      first = 0;
      last  = cycle;
      if (refill_timing_known[pipe]) begin
        first = epoch_start_min[pipe] + longint'(REFILL_PERIOD) * (lap * BUCKETS + bucket) - 2 * REFILL_PERIOD;
        last  = epoch_start_max[pipe] + longint'(REFILL_PERIOD) * (lap * BUCKETS + bucket + 6);
        if (last > cycle) begin
          last = cycle;
        end
      end
    endfunction

    function int refill_floor(int pipe, int bucket, longint cycle);
      longint latest;
      int count;
      if (!refill_timing_known[pipe]) begin
        return 0;
      end
      count = 0;
      for (int lap = 0; lap < 4; lap++) begin
        latest = epoch_start_max[pipe] + longint'(REFILL_PERIOD) * (lap * BUCKETS + bucket + 6);
        if (latest < cycle) begin
          count++;
        end
      end
      return count;
    endfunction

    function bucket_candidate_t apply_refill(bucket_candidate_t state, logic [63:0] profile);
      longint unsigned tc;
      longint unsigned tp;
      longint unsigned cbs;
      longint unsigned pbs;
      tc  = longint'(state.tc) + longint'(profile[15:0]);
      tp  = longint'(state.tp) + longint'(profile[31:16]);
      cbs = longint'(profile[47:32]) * 256;
      pbs = longint'(profile[63:48]) * 256;
      state.tc      = 24'((tc < cbs) ? tc : cbs);
      state.tp      = 24'((tp < pbs) ? tp : pbs);
      state.refills = state.refills + 1;
      return state;
    endfunction

    function int mark_color(bucket_candidate_t state, int length, output bucket_candidate_t next);
      next = state;
      if (int'(state.tp) < length) begin
        return COLOR_RED;
      end
      if (int'(state.tc) < length) begin
        next.tp = state.tp - 24'(length);
        return COLOR_YELLOW;
      end
      next.tp = state.tp - 24'(length);
      next.tc = state.tc - 24'(length);
      return COLOR_GREEN;
    endfunction

    function void add_candidate(ref bucket_candidate_t list[$], bucket_candidate_t state);
      foreach (list[position]) begin
        if (list[position] == state) begin
          return;
        end
      end
      list.push_back(state);
    endfunction

    // Host bucket write: lands at one host slot in [start, end]
    function void write_bucket(int pipe, int bucket, logic [63:0] word, longint start_cycle, longint end_cycle);
      bucket_write_t entry;
      entry.bucket      = bucket;
      entry.word        = word;
      entry.start_cycle = start_cycle;
      entry.end_cycle   = end_cycle;
      entry.slot        = next_write_slot[pipe];
      next_write_slot[pipe] = (next_write_slot[pipe] + 1) % 16;
      for (int position = 0; position < bucket_writes[pipe].size(); position++) begin
        if (bucket_writes[pipe][position].slot == entry.slot) begin
          error($sformatf("pipe %0d: more than 16 bucket writes open", pipe));
        end
      end
      bucket_writes[pipe].push_back(entry);
    endfunction

    function bucket_candidate_t written_state(logic [63:0] word, bucket_candidate_t state);
      ecc_result_t result;
      logic [55:0] data;
      data          = decode(word, result);
      state.tc      = data[23:0];
      state.tp      = data[47:24];
      state.profile = data[53:48];
      return state;
    endfunction

    // Every candidate that has not taken a write whose window has passed
    // takes it now; the order among the updates in its window was forked.
    function void settle_writes(int pipe, longint cycle);
      bucket_write_t remaining[$];
      remaining.delete();
      for (int position = 0; position < bucket_writes[pipe].size(); position++) begin
        bucket_write_t entry;
        entry = bucket_writes[pipe][position];
        if (entry.end_cycle < cycle) begin
          bucket_candidate_t list[$];
          list.delete();
          for (int which = 0; which < candidates[pipe][entry.bucket].size(); which++) begin
            bucket_candidate_t state;
            state = candidates[pipe][entry.bucket][which];
            if (!state.applied[entry.slot]) begin
              state = written_state(entry.word, state);
            end
            state.applied[entry.slot] = 1'b0;
            add_candidate(list, state);
          end
          candidates[pipe][entry.bucket] = list;
        end else begin
          remaining.push_back(entry);
        end
      end
      bucket_writes[pipe] = remaining;
    endfunction

    // Idle cycles at the ports, in the order the updates are processed
    function void note_idle(int pipe, longint cycle);
      last_idle[pipe] = cycle;
    endfunction

    // Branches before an op at a cycle: open host writes, then refills.
    // Both land in idle slots only, so an op with no idle cycle since the
    // last op on its bucket takes no branch.
    function void branch_bucket(int pipe, int bucket, longint cycle, bit at_slot);
      bit slot_between;
      bucket_candidate_t list[$];
      bucket_candidate_t refilled[$];
      logic [63:0] options[$];
      int cap;
      settle_writes(pipe, cycle);
      slot_between = at_slot || (last_idle[pipe] > last_op[pipe][bucket]);
      last_op[pipe][bucket] = cycle;
      if (!slot_between) begin
        return;
      end

      for (int position = 0; position < bucket_writes[pipe].size(); position++) begin
        bucket_write_t entry;
        entry = bucket_writes[pipe][position];
        if (entry.bucket == bucket && entry.start_cycle <= cycle && (at_slot || last_idle[pipe] >= entry.start_cycle)) begin
          list.delete();
          for (int which = 0; which < candidates[pipe][bucket].size(); which++) begin
            bucket_candidate_t state;
            state = candidates[pipe][bucket][which];
            add_candidate(list, state);
            if (!state.applied[entry.slot]) begin
              state = written_state(entry.word, state);
              state.applied[entry.slot] = 1'b1;
              add_candidate(list, state);
            end
          end
          candidates[pipe][bucket] = list;
        end
      end

      // Several refills may fall between two ops on a bucket
      cap = refill_cap(pipe, bucket, cycle);
      for (int round = 0; round < cap; round++) begin
        refilled.delete();
        for (int which = 0; which < candidates[pipe][bucket].size(); which++) begin
          bucket_candidate_t state;
          state = candidates[pipe][bucket][which];
          add_candidate(refilled, state);
          if (int'(state.refills) < cap) begin
            longint first;
            longint last;
            refill_window(pipe, bucket, int'(state.refills), cycle, first, last);
            profile_options(pipe, int'(state.profile), first, last, options);
            foreach (options[choice]) begin
              bucket_candidate_t after;
              after = apply_refill(state, options[choice]);
              add_candidate(refilled, after);
            end
          end
        end
        candidates[pipe][bucket] = refilled;
      end
      if (candidates[pipe][bucket].size() > 256) begin
        error($sformatf("pipe %0d bucket %0d: %0d candidate states", pipe, bucket, candidates[pipe][bucket].size()));
        while (candidates[pipe][bucket].size() > 256) begin
          void'(candidates[pipe][bucket].pop_back());
        end
      end
    endfunction

    // Meter one update; returns 0 when the color fits no candidate
    function bit meter_update(int pipe, int bucket, int length, int color, longint cycle);
      bucket_candidate_t list[$];
      bucket_candidate_t next;
      string seen;
      branch_bucket(pipe, bucket, cycle, 1'b0);
      list.delete();
      seen = "";
      for (int which = 0; which < candidates[pipe][bucket].size(); which++) begin
        int expected;
        expected = mark_color(candidates[pipe][bucket][which], length, next);
        seen = {seen, $sformatf(" %0d(tc %0d tp %0d)", expected,
                                candidates[pipe][bucket][which].tc, candidates[pipe][bucket][which].tp)};
        if (expected == color) begin
          add_candidate(list, next);
        end
      end
      if (list.size() == 0) begin
        error($sformatf("pipe %0d bucket %0d length %0d at cycle %0d: color %0d, expected one of%s",
                        pipe, bucket, length, cycle, color, seen));
        return 1'b0;
      end
      candidates[pipe][bucket] = list;
      return 1'b1;
    endfunction

    // Peek of a quiet bucket; returns 0 on a mismatch
    function bit check_bucket_peek(int pipe, int bucket, logic [63:0] word, longint cycle, bit enforce_floor);
      bucket_candidate_t list[$];
      int floor_count;
      string seen;
      branch_bucket(pipe, bucket, cycle, 1'b1);
      floor_count = enforce_floor ? refill_floor(pipe, bucket, cycle) : 0;
      list.delete();
      seen = "";
      for (int which = 0; which < candidates[pipe][bucket].size(); which++) begin
        bucket_candidate_t state;
        state = candidates[pipe][bucket][which];
        seen = {seen, $sformatf(" (tc %0d tp %0d profile %0d refills %0d)", state.tc, state.tp, state.profile, state.refills)};
        if (word == encode(bucket_data(state.tc, state.tp, state.profile)) && int'(state.refills) >= floor_count) begin
          add_candidate(list, state);
        end
      end
      if (list.size() == 0) begin
        error($sformatf("pipe %0d bucket %0d peek at cycle %0d: word %016h (tc %0d tp %0d profile %0d), expected one of%s with at least %0d refills",
                        pipe, bucket, cycle, word, word[23:0], word[47:24], word[53:48], seen, floor_count));
        return 1'b0;
      end
      candidates[pipe][bucket] = list;
      return 1'b1;
    endfunction

    function int candidate_count(int pipe, int bucket);
      return candidates[pipe][bucket].size();
    endfunction

    // ------------------------------------------------------------------------
    // Updates
    // ------------------------------------------------------------------------
    // Called when the update's color is seen; cycle is the edge at which the
    // top sampled it.
    function update_status_t process_update(int pipe, logic [51:0] update, int color, longint cycle);
      int  meter_index;
      bit  meter_in;
      bit  all_out;
      int  index[COUNTER_LANES];
      bit  in_region[COUNTER_LANES];
      meter_in = lookup(pipe, METER_LANE, update, cycle, meter_index);
      all_out  = !meter_in;
      for (int lane = 0; lane < lanes; lane++) begin
        in_region[lane] = lookup(pipe, lane, update, cycle, index[lane]);
        if (in_region[lane]) begin
          all_out = 1'b0;
        end
      end

      // A color 3 is a refusal unless the meter is out of region
      if (color == COLOR_NONE && meter_in) begin
        refused_definite[pipe]++;
        return UPDATE_REFUSED;
      end
      if (color == COLOR_NONE && all_out) begin
        ambiguous[pipe]++;
        return UPDATE_AMBIGUOUS;
      end
      if (color == COLOR_NONE) begin
        // Meter out of region and a counter lane in region: taken as counted
        oor_definite[pipe][METER_LANE]++;
      end else if (!meter_in) begin
        error($sformatf("pipe %0d update %013h at cycle %0d: color %0d for a meter index out of region",
                        pipe, update, cycle, color));
        return UPDATE_MISMATCH;
      end

      for (int lane = 0; lane < lanes; lane++) begin
        if (in_region[lane]) begin
          count_packets[pipe][lane][index[lane]] += 1;
          count_bytes[pipe][lane][index[lane]]   += longint'(update[15:0]);
          touched[pipe][lane][index[lane]]        = 1'b1;
        end else begin
          oor_definite[pipe][lane]++;
        end
      end
      if (meter_in && !meter_update(pipe, meter_index, int'(update[15:0]), color, cycle)) begin
        return UPDATE_MISMATCH;
      end
      return UPDATE_COUNTED;
    endfunction

    // ------------------------------------------------------------------------
    // Host counter operations
    // ------------------------------------------------------------------------
    // Raw write of a counter whose narrow value the caller knows
    function void raw_write_counter(int pipe, int lane, int index, logic [63:0] word, longint unsigned narrow_packets,
                                    longint unsigned narrow_bytes);
      ecc_result_t result;
      logic [55:0] data;
      data = decode(word, result);
      count_packets[pipe][lane][index] = count_packets[pipe][lane][index] - narrow_packets + longint'(data[19:0]);
      count_bytes[pipe][lane][index]   = count_bytes[pipe][lane][index] - narrow_bytes + longint'(data[55:20]);
      touched[pipe][lane][index]       = 1'b1;
    endfunction

    function longint unsigned narrow_packets(int pipe, int lane, int index);
      return count_packets[pipe][lane][index] - host_packets[pipe][lane][index];
    endfunction

    function longint unsigned narrow_bytes(int pipe, int lane, int index);
      return count_bytes[pipe][lane][index] - host_bytes[pipe][lane][index];
    endfunction

    function void expect_clear(int pipe, int lane, int index, bit optional);
      clear_expect_t entry;
      entry.index    = index;
      entry.optional = optional;
      clear_expected[pipe][lane].push_back(entry);
    endfunction

    // A clear refused with PSLVERR leaves no record
    function void withdraw_clear(int pipe, int lane, int index);
      for (int position = clear_expected[pipe][lane].size() - 1; position >= 0; position--) begin
        if (clear_expected[pipe][lane][position].index == index) begin
          clear_expected[pipe][lane].delete(position);
          return;
        end
      end
    endfunction

    // Clears still waiting may have been dropped (BIST entry)
    function void clears_optional(int pipe);
      for (int lane = 0; lane < COUNTER_LANES; lane++) begin
        for (int position = 0; position < clear_expected[pipe][lane].size(); position++) begin
          clear_expected[pipe][lane][position].optional = 1'b1;
        end
      end
    endfunction

    function int clears_pending(int pipe, int lane, bit mandatory_only);
      int count;
      count = 0;
      for (int position = 0; position < clear_expected[pipe][lane].size(); position++) begin
        if (!mandatory_only || !clear_expected[pipe][lane][position].optional) begin
          count++;
        end
      end
      return count;
    endfunction

    function void allow_uncorrectable(int pipe, int lane, int index);
      uncorrectable_allowed[pipe][lane].push_back(index);
    endfunction

    // ------------------------------------------------------------------------
    // Spill records
    // ------------------------------------------------------------------------
    function void spill_record(logic [127:0] beat, longint cycle);
      longint unsigned packets;
      longint unsigned bytes;
      int index;
      int lane;
      int pipe;
      int reason;
      packets = longint'(beat[19:0]);
      bytes   = longint'(beat[55:20]);
      index   = int'(beat[72:64]);
      lane    = int'(beat[74:73]);
      pipe    = int'(beat[77:75]);
      reason  = int'(beat[79:78]);

      if (beat[63:56] != '0 || beat[127:80] != '0) begin
        error($sformatf("spill beat %032h at cycle %0d: reserved bits set", beat, cycle));
      end
      if (lane >= lanes) begin
        error($sformatf("spill beat %032h at cycle %0d: lane %0d absent", beat, cycle, lane));
        return;
      end
      records[pipe][lane][reason]++;
      last_index[pipe][lane] = index;

      case (reason)
        REASON_THRESHOLD: begin
          if (packets < PACKET_THRESHOLD && bytes < BYTE_THRESHOLD) begin
            error($sformatf("pipe %0d lane %0d index %0d: threshold record below threshold (packets %0h bytes %0h)",
                            pipe, lane, index, packets, bytes));
          end
        end
        REASON_DRAIN: begin
          if (!drain_open[pipe][lane]) begin
            error($sformatf("pipe %0d lane %0d index %0d: drain record without a drain", pipe, lane, index));
          end
          if (packets == 0 && bytes == 0) begin
            error($sformatf("pipe %0d lane %0d index %0d: drain record of a zero counter", pipe, lane, index));
          end
          if (packets >= PACKET_THRESHOLD || bytes >= BYTE_THRESHOLD) begin
            error($sformatf("pipe %0d lane %0d index %0d: drain record over threshold (packets %0h bytes %0h)",
                            pipe, lane, index, packets, bytes));
          end
        end
        REASON_HOST_CLEAR: begin
          bit found;
          found = 1'b0;
          while (clear_expected[pipe][lane].size() > 0 && !found) begin
            clear_expect_t head;
            head = clear_expected[pipe][lane].pop_front();
            if (head.index == index) begin
              found = 1'b1;
            end else if (!head.optional) begin
              error($sformatf("pipe %0d lane %0d: host-clear record of index %0d, expected index %0d next",
                              pipe, lane, index, head.index));
              found = 1'b1;
            end
          end
          if (!found) begin
            error($sformatf("pipe %0d lane %0d: host-clear record of index %0d with no clear posted", pipe, lane, index));
          end
        end
        default: begin
          int position[$];
          if (packets != 0 || bytes != 0) begin
            error($sformatf("pipe %0d lane %0d index %0d: uncorrectable record with a value", pipe, lane, index));
          end
          position = uncorrectable_allowed[pipe][lane].find_first_index(item) with (item == index);
          if (position.size() == 0) begin
            error($sformatf("pipe %0d lane %0d index %0d: uncorrectable record not expected", pipe, lane, index));
          end else begin
            uncorrectable_allowed[pipe][lane].delete(position[0]);
          end
        end
      endcase

      host_packets[pipe][lane][index] += packets;
      host_bytes[pipe][lane][index]   += bytes;
    endfunction

    // ------------------------------------------------------------------------
    // End-of-run comparisons
    // ------------------------------------------------------------------------
    // After a drain and an idle spill stream every narrow value is zero
    function int check_host_copies(int pipe, int lane);
      int failures;
      failures = 0;
      for (int index = 0; index < COUNTERS; index++) begin
        if (host_packets[pipe][lane][index] != count_packets[pipe][lane][index] ||
            host_bytes[pipe][lane][index] != count_bytes[pipe][lane][index]) begin
          failures++;
          error($sformatf("pipe %0d lane %0d index %0d: host copy %0d packets %0d bytes, count %0d packets %0d bytes",
                          pipe, lane, index, host_packets[pipe][lane][index], host_bytes[pipe][lane][index],
                          count_packets[pipe][lane][index], count_bytes[pipe][lane][index]));
        end
      end
      return failures;
    endfunction

    // Host copy plus a peeked narrow value
    function bit check_peek(int pipe, int lane, int index, logic [63:0] word);
      ecc_result_t result;
      logic [55:0] data;
      longint unsigned packets;
      longint unsigned bytes;
      data = decode(word, result);
      if (result != ECC_CLEAN) begin
        error($sformatf("pipe %0d lane %0d index %0d: peek returned a word that is not a codeword: %016h",
                        pipe, lane, index, word));
        return 1'b0;
      end
      packets = host_packets[pipe][lane][index] + longint'(data[19:0]);
      bytes   = host_bytes[pipe][lane][index] + longint'(data[55:20]);
      if (packets != count_packets[pipe][lane][index] || bytes != count_bytes[pipe][lane][index]) begin
        error($sformatf("pipe %0d lane %0d index %0d: host copy + narrow = %0d packets %0d bytes, count %0d packets %0d bytes",
                        pipe, lane, index, packets, bytes, count_packets[pipe][lane][index], count_bytes[pipe][lane][index]));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Refused and out-of-region counters against the model, with the
    // updates whose color 3 could be either
    function void check_events(int pipe, longint unsigned refused_seen, longint unsigned oor_seen[REGION_LANES], bit oor_read[REGION_LANES]);
      longint unsigned spare;
      if (refused_seen < refused_definite[pipe] || refused_seen > refused_definite[pipe] + ambiguous[pipe]) begin
        error($sformatf("pipe %0d: REFUSED %0d, expected %0d to %0d", pipe, refused_seen,
                        refused_definite[pipe], refused_definite[pipe] + ambiguous[pipe]));
        return;
      end
      spare = refused_definite[pipe] + ambiguous[pipe] - refused_seen;
      for (int lane = 0; lane < REGION_LANES; lane++) begin
        if ((lane < lanes || lane == METER_LANE) && oor_read[lane]) begin
          if (oor_seen[lane] != oor_definite[pipe][lane] + spare) begin
            error($sformatf("pipe %0d lane %0d: OOR %0d, expected %0d (%0d definite, %0d refused-or-out)",
                            pipe, lane, oor_seen[lane], oor_definite[pipe][lane] + spare,
                            oor_definite[pipe][lane], spare));
          end
        end
      end
    endfunction
  endclass

endpackage
