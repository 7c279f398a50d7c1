// ============================================================================
// ctr_tb.sv
// Self-checking top-level testbench of the counter bank
// ============================================================================

`timescale 1ns/1ps

module ctr_tb;

  import ctr_model_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  localparam int  APB_RESET_CYCLES  = 4;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  HISTORY           = 64;
  localparam real APB_PERIOD_NS     = 10.0;

  // APB inputs change 4 ns after the pclk edge, the input delay that the
  // constraints allow them, so that every simulator samples them at the
  // next edge and not at the edge that launched them.
  localparam real APB_DRIVE_NS      = 4.0;

  // A BIST run takes the sequence of the specification, section 10.2, with
  // no spill backlog, and two counter lanes skip one session. BIST_CYCLES
  // leaves out the request synchronizer (2) and the acknowledge registers (3).
  localparam int  BIST_RUN_CYCLES     = 4051;
  localparam int  BIST_SESSION_CYCLES = 1280;
  localparam int  BIST_PORT_CYCLES    = 5;

  // Partition 0's registered bist_mode rises 8 edges after the first edge
  // that sees bist_req high: the second synchronizer flop, the scheduler's
  // register, one register in each of the five columns from the east margin
  // to C0, and the partition's input register. The update that the top
  // samples at that edge is the first one refused.
  localparam int  BIST_REFUSAL_EDGES  = 8;

  // Partition 0 decides a register access in the cycle after the 7th core
  // edge behind the pclk edge at which the APB half samples its access
  // phase: the request synchronizer (2), the ring head, channel and
  // partition input registers (3), and the partition's request and decode
  // registers (2). A memory access is refused when bist_mode is already
  // high in that cycle.
  localparam int  APB_DECIDE_EDGES    = 7;

  // Each partition further along the ring adds its channel, input and
  // output registers
  localparam int  RING_HOP_EDGES      = 3;

  // Instance names that +stuck_macro texts are matched against
  localparam string STUCK_PIPE_TEXT     = "u_part";
  localparam string COUNTER_MACRO_TEXT  = "g_counter[#].u_lane.g_macro[#]";
  localparam string COUNTER_REGION_TEXT = "g_counter[#].u_lane.u_relocate";
  localparam string BUCKET_MACRO_TEXT   = "u_meter.g_bucket[#]";
  localparam string PROFILE_MACRO_TEXT  = "u_meter.u_profile";
  localparam string METER_REGION_TEXT   = "u_meter.u_relocate";

  string   test_name;
  int      seed;
  real     core_period_ns;
  longint  watchdog_cycles;
  ctr_random random;

  // The update and spill drivers draw at every core edge, so each has a
  // stream of its own. Sharing one with the test would make the draws
  // depend on the order in which a simulator runs processes of one edge.
  // For the same reason every draw stands in a statement of its own: the
  // order in which a call's arguments are evaluated is left open.
  ctr_random update_random;
  ctr_random sink_random;
  ctr_model  model;
  int      lanes;
  int      bench_errors;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk;
  logic pclk;
  logic scan_clk;

  initial begin
    core_period_ns = 0.69;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // pclk starts at a seed-dependent phase so the domains drift
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk = 1'b0;
    #(1.0 + 0.137 * (phase_seed % 50));
    forever begin
      #(APB_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    scan_clk = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic          core_rst_n;
  logic          presetn;
  logic [7:0]    upd_valid;
  logic [51:0]   upd_data [PIPES];
  logic [7:0]    color_valid;
  logic [1:0]    color_value [PIPES];
  logic          spill_tvalid;
  logic          spill_tready;
  logic [127:0]  spill_tdata;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [19:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en;
  logic          test_mode;
  logic [109:0]  scan_in;
  logic [109:0]  scan_out;
  logic          bist_req;
  logic          bist_ack;

  ctr_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .upd0_valid   (upd_valid[0]),
    .upd1_valid   (upd_valid[1]),
    .upd2_valid   (upd_valid[2]),
    .upd3_valid   (upd_valid[3]),
    .upd4_valid   (upd_valid[4]),
    .upd5_valid   (upd_valid[5]),
    .upd6_valid   (upd_valid[6]),
    .upd7_valid   (upd_valid[7]),
    .upd0_data    (upd_data[0]),
    .upd1_data    (upd_data[1]),
    .upd2_data    (upd_data[2]),
    .upd3_data    (upd_data[3]),
    .upd4_data    (upd_data[4]),
    .upd5_data    (upd_data[5]),
    .upd6_data    (upd_data[6]),
    .upd7_data    (upd_data[7]),
    .color0_valid (color_valid[0]),
    .color1_valid (color_valid[1]),
    .color2_valid (color_valid[2]),
    .color3_valid (color_valid[3]),
    .color4_valid (color_valid[4]),
    .color5_valid (color_valid[5]),
    .color6_valid (color_valid[6]),
    .color7_valid (color_valid[7]),
    .color0_value (color_value[0]),
    .color1_value (color_value[1]),
    .color2_value (color_value[2]),
    .color3_value (color_value[3]),
    .color4_value (color_value[4]),
    .color5_value (color_value[5]),
    .color6_value (color_value[6]),
    .color7_value (color_value[7]),
    .spill_tvalid (spill_tvalid),
    .spill_tready (spill_tready),
    .spill_tdata  (spill_tdata),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack)
  );

  // --------------------------------------------------------------------------
  // Cycle count and reset state
  // --------------------------------------------------------------------------
  longint cycle;
  bit     core_in_reset;
  bit     checking;
  longint reset_assert_cycle;
  realtime reset_assert_time;
  longint reset_release_cycle;
  longint init_end_min;
  longint init_end_max;

  realtime last_core_edge;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    last_core_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 60) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int total_errors();
    return bench_errors + ((model == null) ? 0 : model.error_count);
  endfunction

  // --------------------------------------------------------------------------
  // Update drivers
  // --------------------------------------------------------------------------
  typedef struct {
    bit          valid;
    logic [51:0] data;
  } slot_t;

  typedef enum int {GEN_IDLE, GEN_RANDOM, GEN_PATTERN} generator_t;

  slot_t       plan [PIPES][$];
  generator_t  generator [PIPES];
  int          idle_phase [PIPES];
  int          idle_period [PIPES];
  int          run_length [PIPES];
  int          tenant_pool [PIPES][$];
  int          bucket_pool [PIPES][$];
  int          out_percent [PIPES];
  int          repeat_percent [PIPES];
  int          length_low [PIPES];
  int          length_high [PIPES];
  logic [51:0] recent [PIPES][8];
  bit          region_busy [PIPES][TENANTS];
  longint      offered [PIPES];
  bit          counting_offered;

  // One update to a configured tenant, mostly inside its regions
  function automatic logic [51:0] random_update(int pipe);
    int tenant;
    int flow;
    int port;
    int traffic_class;
    int meter;
    int length;
    logic [20:0] entry;
    if (tenant_pool[pipe].size() == 0 || update_random.chance(out_percent[pipe])) begin
      tenant = 63;
    end else begin
      tenant = tenant_pool[pipe][update_random.below(tenant_pool[pipe].size())];
    end
    if (region_busy[pipe][tenant]) begin
      tenant = 63;
    end

    if (update_random.chance(repeat_percent[pipe])) begin
      logic [51:0] copy;
      copy = recent[pipe][update_random.below(8)];
      length = update_random.range(length_low[pipe], length_high[pipe]);
      if (!region_busy[pipe][int'(copy[51:46])]) begin
        return {copy[51:16], 16'(length)};
      end
    end

    entry = model.region_now(pipe, 0, tenant);
    flow  = update_random.range(0, int'(entry[17:9]) - int'(entry[8:0]) + 2);
    if (update_random.chance(3)) begin
      flow = update_random.below(8192);
    end
    port          = update_random.below(64);
    traffic_class = update_random.below(8);
    if (bucket_pool[pipe].size() > 0 && tenant != 63) begin
      entry = model.region_now(pipe, METER_LANE, tenant);
      meter = bucket_pool[pipe][update_random.below(bucket_pool[pipe].size())] - int'(entry[8:0]);
      if (meter < 0 || meter > 255) begin
        meter = 0;
      end
    end else begin
      entry = model.region_now(pipe, METER_LANE, tenant);
      meter = update_random.range(0, int'(entry[17:9]) - int'(entry[8:0]) + 1);
      if (meter > 255) begin
        meter = 255;
      end
    end
    length = update_random.range(length_low[pipe], length_high[pipe]);
    return make_update(tenant, port, traffic_class, flow, meter, length);
  endfunction

  always @(posedge core_clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      slot_t slot;
      slot.valid = 1'b0;
      slot.data  = '0;
      if (plan[pipe].size() > 0) begin
        slot = plan[pipe].pop_front();
      end else if (generator[pipe] == GEN_RANDOM) begin
        if ((cycle + idle_phase[pipe]) % idle_period[pipe] != 0) begin
          slot.valid = 1'b1;
          slot.data  = random_update(pipe);
        end
      end else if (generator[pipe] == GEN_PATTERN) begin
        // The top samples this slot at edge cycle + 2
        slot = pattern_slot(pipe, cycle + 2);
      end

      // A pipe idles at least one cycle in 16
      if (slot.valid && run_length[pipe] >= 15) begin
        plan[pipe].push_front(slot);
        slot.valid = 1'b0;
      end
      run_length[pipe] = slot.valid ? run_length[pipe] + 1 : 0;

      if (slot.valid) begin
        for (int position = 7; position > 0; position--) begin
          recent[pipe][position] = recent[pipe][position - 1];
        end
        recent[pipe][0] = slot.data;
      end
      upd_valid[pipe] <= slot.valid;
      upd_data[pipe]  <= (slot.valid || update_random == null) ? slot.data : 52'(update_random.next());
    end
  end

  // Bench-timed idle patterns of the meter checks
  typedef enum int {PATTERN_REFILL, PATTERN_WRITE, PATTERN_ALTERNATE} pattern_t;

  pattern_t pattern_kind [PIPES];
  longint   pattern_origin [PIPES];
  int       pattern_target [PIPES];
  bit       pattern_probing [PIPES];

  localparam int PROBE_LENGTH = 5000;
  localparam int CHASE_LENGTH = 1500;

  // Refill pattern, period 32 from the origin: idles at 0, 3, 6 and 19,
  // probes of the target at 7 and 20, length-0 updates elsewhere.
  // Write pattern, period 16: an idle, then the target at distances 1 to 7.
  function automatic slot_t pattern_slot(int pipe, longint at);
    slot_t  slot;
    longint offset;
    int     filler;
    filler     = (pattern_target[pipe] + 128) % BUCKETS;
    slot.valid = 1'b1;
    slot.data  = make_update(0, 0, 0, 0, filler, 0);
    if (pattern_kind[pipe] == PATTERN_REFILL) begin
      offset = ((at - pattern_origin[pipe]) % 32 + 32) % 32;
      if (offset == 0 || offset == 3 || offset == 6 || offset == 19) begin
        slot.valid = 1'b0;
      end else if (pattern_probing[pipe] && (offset == 7 || offset == 20)) begin
        slot.data = make_update(0, 0, 0, 0, pattern_target[pipe], PROBE_LENGTH);
      end
    end else if (pattern_kind[pipe] == PATTERN_ALTERNATE) begin
      // Idle on even offsets, an update of tenant target on odd ones
      slot.valid = ((at - pattern_origin[pipe]) % 2 != 0);
      slot.data  = make_update(pattern_target[pipe], 0, 0, 0, 0, 1);
    end else begin
      offset = ((at - pattern_origin[pipe]) % 16 + 16) % 16;
      if (offset == 0) begin
        slot.valid = 1'b0;
      end else if (offset <= 7) begin
        slot.data = make_update(0, 0, 0, 0, pattern_target[pipe], CHASE_LENGTH);
      end
    end
    return slot;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void plan_update(int pipe, logic [51:0] data);
    slot_t slot;
    slot.valid = 1'b1;
    slot.data  = data;
    plan[pipe].push_back(slot);
  endfunction

  function automatic void plan_idle(int pipe, int count);
    slot_t slot;
    slot.valid = 1'b0;
    slot.data  = '0;
    repeat (count) plan[pipe].push_back(slot);
  endfunction

  function automatic void all_idle();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      generator[pipe] = GEN_IDLE;
    end
  endfunction

  // Plans done and their colors out
  task automatic wait_plans();
    bit busy;
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (plan[pipe].size() > 0) begin
          busy = 1'b1;
        end
      end
    end while (busy);
    wait_cycles(COLOR_LATENCY + 4);
  endtask

  // --------------------------------------------------------------------------
  // Color monitor
  // --------------------------------------------------------------------------
  // An update sampled at edge e has its color sampled at edge e + 12.
  typedef struct {
    bit          valid;
    logic [51:0] data;
    bit          optional;
    bit          ignore;
    bit          forbidden;
    bit          measured;
  } sample_t;

  sample_t history [PIPES][HISTORY];

  // Samples and colors of selected pipes, for directed timing checks
  typedef struct {
    longint      at;
    bit          valid;
    logic [51:0] data;
    int          color;
  } color_entry_t;

  bit           color_logging [PIPES];
  bit           ignoring [PIPES];
  color_entry_t color_log [PIPES][$];
  longint  latency_queue [PIPES][$];
  int      latency_min;
  int      latency_max;
  longint  delivered [PIPES];
  int      reset_window;

  always @(posedge core_clk) begin
    longint now;
    now = cycle + 1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      sample_t sample;
      sample_t old;
      sample.valid       = upd_valid[pipe] === 1'b1;
      sample.data        = upd_data[pipe];
      sample.optional    = core_in_reset || (reset_window > 0);
      sample.ignore      = ignoring[pipe];
      sample.forbidden   = sample.valid && core_in_reset && (now > reset_assert_cycle + 6);
      sample.measured    = sample.valid && counting_offered;
      if (sample.measured) begin
        offered[pipe]++;
      end
      history[pipe][now % HISTORY] = sample;
      if (sample.valid && !sample.optional && checking) begin
        latency_queue[pipe].push_back(now);
      end

      old = history[pipe][(now - COLOR_LATENCY) % HISTORY];
      if (checking && color_logging[pipe]) begin
        color_entry_t entry;
        entry.at    = now - COLOR_LATENCY;
        entry.valid = old.valid;
        entry.data  = old.data;
        entry.color = (color_valid[pipe] === 1'b1) ? int'(color_value[pipe]) : -1;
        color_log[pipe].push_back(entry);
      end
      if (checking && !old.valid) begin
        model.note_idle(pipe, now - COLOR_LATENCY);
      end
      if (checking) begin
        if (color_valid[pipe] === 1'b1) begin
          if (latency_queue[pipe].size() > 0 && !old.optional) begin
            int latency;
            latency = int'(now - latency_queue[pipe].pop_front());
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
          if (!old.valid) begin
            fail($sformatf("pipe %0d: color %0d with no update sampled %0d edges before",
                           pipe, color_value[pipe], COLOR_LATENCY));
          end else if (old.forbidden) begin
            fail($sformatf("pipe %0d: color for an update sampled in reset", pipe));
          end else if (!old.ignore) begin
            update_status_t status;
            status = model.process_update(pipe, old.data, int'(color_value[pipe]), now - COLOR_LATENCY);
            if (old.measured && (status == UPDATE_COUNTED || status == UPDATE_AMBIGUOUS)) begin
              delivered[pipe]++;
            end
          end
        end else if (color_valid[pipe] !== 1'b0) begin
          fail($sformatf("pipe %0d: color_valid is %b", pipe, color_valid[pipe]));
        end else if (old.valid && !old.optional) begin
          fail($sformatf("pipe %0d: no color for update %013h sampled at edge %0d",
                         pipe, old.data, now - COLOR_LATENCY));
          void'(latency_queue[pipe].pop_front());
        end
      end
    end
    if (reset_window > 0 && !core_in_reset) begin
      reset_window--;
    end
  end

  // --------------------------------------------------------------------------
  // Spill sink
  // --------------------------------------------------------------------------
  int           tready_percent;
  bit           duty_host;
  longint       beats;
  longint       lane_beats [PIPES][COUNTER_LANES];
  longint       last_beat_cycle;
  bit           held_valid;
  logic [127:0] held_data;
  int           spill_ignore;
  int           index_records [PIPES][COUNTER_LANES][COUNTERS][4];
  logic [55:0]  threshold_value [PIPES][COUNTER_LANES][COUNTERS];

  always @(posedge core_clk) begin
    longint now;
    now = cycle + 1;
    if (checking && !core_in_reset && spill_ignore == 0) begin
      if (held_valid && spill_tvalid !== 1'b1) begin
        fail("spill_tvalid fell before its beat was taken");
      end
      if (held_valid && spill_tvalid === 1'b1 && spill_tdata !== held_data) begin
        fail("spill_tdata changed while waiting for spill_tready");
      end
      if (spill_tvalid === 1'b1 && spill_tready) begin
        beats++;
        last_beat_cycle = now;
        model.spill_record(spill_tdata, now);
        if (int'(spill_tdata[74:73]) < COUNTER_LANES) begin
          lane_beats[spill_tdata[77:75]][spill_tdata[74:73]]++;
          index_records[spill_tdata[77:75]][spill_tdata[74:73]][spill_tdata[72:64]][spill_tdata[79:78]]++;
          if (spill_tdata[79:78] == 2'(REASON_THRESHOLD)) begin
            threshold_value[spill_tdata[77:75]][spill_tdata[74:73]][spill_tdata[72:64]] = spill_tdata[55:0];
          end
          if (spill_tdata[79:78] == 2'(REASON_DRAIN)) begin
            duty_lap_record(int'(spill_tdata[77:75]), int'(spill_tdata[74:73]), int'(spill_tdata[72:64]));
          end
        end
      end else if (spill_tvalid !== 1'b0 && spill_tvalid !== 1'b1) begin
        fail($sformatf("spill_tvalid is %b", spill_tvalid));
      end
      held_valid = (spill_tvalid === 1'b1) && !spill_tready;
      held_data  = spill_tdata;
    end else begin
      held_valid = 1'b0;
      if (spill_ignore > 0) begin
        spill_ignore--;
      end
    end
    spill_tready <= duty_host ? duty_ready(spill_tvalid === 1'b1 && spill_tready === 1'b0) :
                    (sink_random == null) ? 1'b1 : sink_random.chance(tready_percent);
  end

  // Spill stream idle for a while with spill_tready high
  task automatic wait_spill_quiet(int quiet_cycles);
    int saved;
    int quiet;
    saved          = tready_percent;
    tready_percent = 100;
    quiet          = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      quiet = (spill_tvalid === 1'b1) ? 0 : quiet + 1;
    end
    tready_percent = saved;
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  bit     apb_busy;
  longint apb_start_cycle;
  longint apb_end_cycle;
  longint apb_transfers;
  longint apb_start_count;
  longint apb_enable_cycle;
  longint apb_access_cycle;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  task automatic apb_access(input logic [19:0] address, input bit write, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error);
    int waited;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    apb_start_cycle = cycle;
    apb_start_count++;
    #(APB_DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;

    @(posedge pclk);
    apb_enable_cycle = cycle;
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (waited == 0) begin
        apb_access_cycle = cycle;
      end
      if (apb_pready === 1'b1 || !presetn) begin
        break;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("APB access to %05h never completed", address));
        break;
      end
    end
    read_data   = apb_prdata;
    slave_error = apb_pslverr === 1'b1;
    apb_end_cycle = cycle;
    apb_transfers++;
    #(APB_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  // Value of cycle at a pclk edge that lies a whole number of APB periods
  // after the present pclk edge, from the fixed periods of both clocks
  function automatic longint cycle_after(real ahead_ns);
    return cycle + longint'($floor(($realtime + ahead_ns - last_core_edge) / core_period_ns));
  endfunction

  task automatic reg_read(input logic [19:0] address, output logic [31:0] data, output bit slave_error);
    apb_access(address, 1'b0, '0, data, slave_error);
  endtask

  task automatic reg_write(input logic [19:0] address, input logic [31:0] data, output bit slave_error);
    logic [31:0] unused;
    apb_access(address, 1'b1, data, unused, slave_error);
  endtask

  // Read that must succeed
  task automatic read_ok(input logic [19:0] address, output logic [31:0] data);
    bit slave_error;
    reg_read(address, data, slave_error);
    if (slave_error) begin
      fail($sformatf("read of %05h: unexpected PSLVERR", address));
    end
  endtask

  task automatic write_ok(input logic [19:0] address, input logic [31:0] data);
    bit slave_error;
    reg_write(address, data, slave_error);
    if (slave_error) begin
      fail($sformatf("write of %05h: unexpected PSLVERR", address));
    end
  endtask

  task automatic expect_read(input logic [19:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%05h): read %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic expect_error(input logic [19:0] address, input bit write, input string what);
    logic [31:0] data;
    bit slave_error;
    apb_access(address, write, 32'h5A5A_0000 ^ 32'(address), data, slave_error);
    if (!slave_error) begin
      fail($sformatf("%s (%05h %s): no PSLVERR", what, address, write ? "write" : "read"));
    end
  endtask

  // --------------------------------------------------------------------------
  // Host operations
  // --------------------------------------------------------------------------
  // Random traffic keeps off a tenant while its entry changes
  task automatic set_region(int pipe, int lane, int tenant, logic [20:0] entry);
    region_busy[pipe][tenant] = 1'b1;
    write_ok(region_address(pipe, lane, tenant), 32'(entry));
    model.write_region(pipe, lane, tenant, entry, apb_end_cycle);
    region_busy[pipe][tenant] = 1'b0;
  endtask

  // Every lane of one tenant
  task automatic set_tenant(int pipe, int tenant, int base0, int limit0, int base1, int limit1,
                            int base2, int limit2, int base3, int limit3, int base4, int limit4);
    set_region(pipe, 0, tenant, region_entry(base0, limit0, 1'b1));
    set_region(pipe, 1, tenant, region_entry(base1, limit1, 1'b1));
    set_region(pipe, 2, tenant, region_entry(base2, limit2, 1'b1));
    set_region(pipe, 3, tenant, region_entry(base3, limit3, 1'b1));
    set_region(pipe, METER_LANE, tenant, region_entry(base4, limit4, 1'b1));
  endtask

  // The narrow value must be known to the model (no traffic, below threshold)
  task automatic raw_write_counter(int pipe, int lane, int index, logic [63:0] word);
    write_ok(partition_address(pipe, 'h0C), word[63:32]);
    write_ok(counter_address(pipe, lane, index), word[31:0]);
    model.raw_write_counter(pipe, lane, index, word, model.narrow_packets(pipe, lane, index),
                            model.narrow_bytes(pipe, lane, index));
  endtask

  task automatic write_bucket(int pipe, int bucket, logic [63:0] word);
    longint start_cycle;
    write_ok(partition_address(pipe, 'h0C), word[63:32]);
    start_cycle = cycle;
    model.write_bucket(pipe, bucket, word, start_cycle, start_cycle + 100000);
    write_ok(bucket_address(pipe, bucket), word[31:0]);
    model.bucket_writes[pipe][model.bucket_writes[pipe].size() - 1].end_cycle = apb_end_cycle;
  endtask

  // Read back at once, as nothing else writes profiles
  task automatic write_profile(int pipe, int profile, logic [63:0] value);
    longint start_cycle;
    logic [63:0] word;
    bit slave_error;
    write_ok(partition_address(pipe, 'h0C), value[63:32]);
    start_cycle = cycle;
    model.write_profile(pipe, profile, value, start_cycle, start_cycle + 100000);
    write_ok(profile_address(pipe, profile), value[31:0]);
    model.profile_history[pipe][profile][model.profile_history[pipe][profile].size() - 1].end_cycle = apb_end_cycle;
    peek_word(profile_address(pipe, profile), word, slave_error);
    if (slave_error || word !== value) begin
      fail($sformatf("pipe %0d profile %0d reads %016h after writing %016h", pipe, profile, word, value));
    end
  endtask

  task automatic peek_word(input logic [19:0] address, output logic [63:0] word, output bit slave_error);
    logic [31:0] low;
    logic [31:0] high;
    bit high_error;
    reg_read(address, low, slave_error);
    reg_read(address + 20'h4, high, high_error);
    if (high_error) begin
      fail($sformatf("high word of %05h: unexpected PSLVERR", address));
    end
    word = {high, low};
  endtask

  task automatic peek_counter(int pipe, int lane, int index, output logic [63:0] word);
    bit slave_error;
    peek_word(counter_address(pipe, lane, index), word, slave_error);
    if (slave_error) begin
      fail($sformatf("peek of pipe %0d lane %0d counter %0d: unexpected PSLVERR", pipe, lane, index));
    end
  endtask

  task automatic check_counter(int pipe, int lane, int index);
    logic [63:0] word;
    peek_counter(pipe, lane, index, word);
    void'(model.check_peek(pipe, lane, index, word));
  endtask

  task automatic check_bucket(int pipe, int bucket, bit enforce_floor);
    logic [63:0] word;
    bit slave_error;
    peek_word(bucket_address(pipe, bucket), word, slave_error);
    if (slave_error) begin
      fail($sformatf("peek of pipe %0d bucket %0d: unexpected PSLVERR", pipe, bucket));
    end else begin
      void'(model.check_bucket_peek(pipe, bucket, word, apb_start_cycle, enforce_floor));
    end
  endtask

  // The record may leave before the APB transfer completes
  task automatic post_clear(int pipe, int lane, int index, output bit slave_error);
    model.expect_clear(pipe, lane, index, 1'b0);
    reg_write(clear_address(pipe, lane, index), 32'h0, slave_error);
    if (slave_error) begin
      model.withdraw_clear(pipe, lane, index);
    end
  endtask

  // Poll DRAIN until no lane of the pipes drains
  task automatic wait_drains(bit pipes [PIPES]);
    logic [31:0] data;
    bit busy;
    int rounds;
    rounds = 0;
    do begin
      busy = 1'b0;
      wait_cycles(400);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (pipes[pipe] && !busy) begin
          read_ok(partition_address(pipe, 'h14), data);
          if (data[3:0] != 4'h0) begin
            busy = 1'b1;
          end
        end
      end
      rounds++;
    end while (busy && rounds < 200);
    if (busy) begin
      fail("drain did not finish");
    end
  endtask

  // A drain already running would ignore the write, so it finishes first
  task automatic start_drains(bit pipes [PIPES]);
    wait_drains(pipes);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipes[pipe]) begin
        for (int lane = 0; lane < lanes; lane++) begin
          model.drain_open[pipe][lane] = 1'b1;
        end
        write_ok(partition_address(pipe, 'h14), 32'((1 << lanes) - 1));
      end
    end
  endtask

  // Drain lanes of some pipes and wait until every record is out
  task automatic drain_and_check(bit pipes [PIPES]);
    start_drains(pipes);
    check_drained(pipes);
  endtask

  task automatic check_drained(bit pipes [PIPES]);
    wait_drains(pipes);
    wait_spill_quiet(64);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipes[pipe]) begin
        for (int lane = 0; lane < lanes; lane++) begin
          void'(model.check_host_copies(pipe, lane));
          model.drain_open[pipe][lane] = 1'b0;
        end
      end
    end
  endtask

  // REFUSED and every lane's OOR against the model
  task automatic check_events(int pipe, bit with_errors);
    logic [31:0] data;
    longint unsigned refused_seen;
    longint unsigned oor_seen [REGION_LANES];
    bit oor_read [REGION_LANES];
    read_ok(partition_address(pipe, 'h08), data);
    refused_seen = longint'(data);
    for (int lane = 0; lane < REGION_LANES; lane++) begin
      oor_read[lane] = 1'b0;
      oor_seen[lane] = 0;
      if (lane < lanes || lane == METER_LANE) begin
        read_ok(partition_address(pipe, 'h20 + 'h10 * lane), data);
        oor_seen[lane] = longint'(data);
        oor_read[lane] = 1'b1;
        if (with_errors) begin
          expect_read(partition_address(pipe, 'h24 + 'h10 * lane), 32'(model.corrected_expected[pipe][lane]),
                      $sformatf("pipe %0d lane %0d CORRECTED", pipe, lane));
          expect_read(partition_address(pipe, 'h28 + 'h10 * lane), 32'(model.uncorrectable_expected[pipe][lane]),
                      $sformatf("pipe %0d lane %0d UNCORRECTABLE", pipe, lane));
        end
      end
    end
    model.check_events(pipe, refused_seen, oor_seen, oor_read);
  endtask

  task automatic check_spill_beats();
    logic [31:0] data;
    wait_spill_quiet(32);
    read_ok(top_address('h10), data);
    if (data != 32'(beats)) begin
      fail($sformatf("SPILL_BEATS %0d, bench counted %0d beats", data, beats));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Starts with the core reset asserted at a random point of a cycle, so
  // that the release keeps clear of the edge that samples it
  task automatic core_reset_begin();
    @(posedge core_clk);
    #(core_period_ns * 0.01 * random.range(5, 95));
    core_reset_assert();
  endtask

  // Drops core_rst_n at once
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_cycle = cycle;
    reset_assert_time = $realtime;
    $display("core reset asserted at cycle %0d (%0t)", cycle, $realtime);
    spill_ignore = 8;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      model.core_reset(pipe, cycle, cycle + 100000, cycle + 200000);
    end
    // Updates in flight may or may not return a color; the model restarts
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int back = 0; back < 20; back++) begin
        history[pipe][(cycle + 1 - back + HISTORY) % HISTORY].optional = 1'b1;
        history[pipe][(cycle + 1 - back + HISTORY) % HISTORY].ignore   = 1'b1;
      end
      latency_queue[pipe].delete();
    end
  endtask

  task automatic core_reset_end();
    $display("core reset released at cycle %0d (%0t)", cycle, $realtime);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release_cycle = cycle;
    reset_window = 8;
    init_end_min = cycle + 128;
    beats = 0;
  endtask

  // Minimum-length core reset
  task automatic core_reset_pulse();
    core_reset_begin();
    #(core_period_ns * CORE_RESET_CYCLES + 0.01);
    core_reset_end();
  endtask

  // Asserted at a random point of a pclk cycle, so that the release keeps
  // clear of the edge that samples it
  task automatic apb_reset_pulse();
    @(posedge pclk);
    #(APB_PERIOD_NS * 0.01 * random.range(5, 95));
    presetn = 1'b0;
    #(APB_PERIOD_NS * APB_RESET_CYCLES + 0.01);
    presetn = 1'b1;
  endtask

  // Poll partition 0 until init has ended
  task automatic wait_init(int pipe);
    logic [31:0] data;
    bit slave_error;
    longint last_busy;
    int polls;
    last_busy = reset_release_cycle;
    polls = 0;
    do begin
      reg_read(partition_address(pipe, 'h00), data, slave_error);
      if (slave_error || data[0]) begin
        last_busy = apb_start_cycle;
      end
      polls++;
    end while ((slave_error || data[0]) && polls < 200);
    if (polls >= 200) begin
      fail("init never ended");
    end
    init_end_max = apb_end_cycle;
    if (last_busy > init_end_min) begin
      init_end_min = last_busy;
    end
    for (int other = 0; other < PIPES; other++) begin
      model.epoch_start_min[other] = init_end_min;
      model.epoch_start_max[other] = init_end_max + 8;
    end
  endtask

  // Both resets at their minimum, then init
  task automatic start_up();
    checking = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    #(APB_PERIOD_NS * APB_RESET_CYCLES + 0.3);
    presetn = 1'b1;
    #(core_period_ns * CORE_RESET_CYCLES - APB_PERIOD_NS * APB_RESET_CYCLES + 0.2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release_cycle = cycle;
    init_end_min = cycle + 128;
    reset_window = 8;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      model.core_reset(pipe, cycle, init_end_min, init_end_min + 100000);
    end
    beats = 0;
    wait_cycles(2);
    checking = 1'b1;
    wait_init(0);
  endtask

  // --------------------------------------------------------------------------
  // Common configurations
  // --------------------------------------------------------------------------
  // A profile whose refill changes nothing for tokens below 65,280
  localparam logic [63:0] PROFILE_HOLD = {16'd255, 16'd255, 16'd0, 16'd0};

  function automatic logic [63:0] bucket_word(int tc, int tp, int profile);
    return encode(bucket_data(tc, tp, profile));
  endfunction

  function automatic logic [63:0] counter_word(longint unsigned packets, longint unsigned bytes);
    return encode(counter_data(packets, bytes));
  endfunction

  // Random tenant covering every lane with in-region room
  task automatic random_tenant(int pipe, int tenant);
    int base0;
    int base1;
    int base2;
    int base3;
    int base4;
    int size0;
    int size4;
    size0 = random.range(8, 64);
    size4 = random.range(4, 16);
    base0 = random.below(COUNTERS - size0);
    base1 = 0;
    base2 = random.below(COUNTERS - 64);
    base3 = random.below(COUNTERS - 8);
    base4 = random.below(BUCKETS - size4);
    set_tenant(pipe, tenant, base0, base0 + size0 - 1, base1, 511, base2, base2 + 63, base3, base3 + 7,
               base4, base4 + size4 - 1);
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    bit pipes [PIPES];
    int tenants_per_pipe;
    int traffic_cycles;
    longint processed_total;
    longint offered_total;
    tenants_per_pipe = 2;
    traffic_cycles   = 4000;
    void'($value$plusargs("cycles=%d", traffic_cycles));
    tready_percent = 70;

    // Out-of-region traffic while the tables load
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      generator[pipe]      = GEN_RANDOM;
      idle_phase[pipe]     = random.below(16);
      out_percent[pipe]    = 100;
      repeat_percent[pipe] = 30;
      length_low[pipe]     = 0;
      length_high[pipe]    = 1500;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      int tenant;
      tenant = random.below(8);
      for (int count = 0; count < tenants_per_pipe; count++) begin
        random_tenant(pipe, tenant + 8 * count);
        tenant_pool[pipe].push_back(tenant + 8 * count);
      end
    end

    // Metered buckets in every pipe. The out-of-region traffic carries meter
    // index 0 or 1, so the profile macro has last read profile 0 or 1 when
    // profile 5 is read back.
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      write_profile(pipe, 5, PROFILE_HOLD);
      for (int tenant_position = 0; tenant_position < tenants_per_pipe; tenant_position++) begin
        logic [20:0] entry;
        int bucket;
        int committed;
        int peak;
        entry     = model.region_now(pipe, METER_LANE, tenant_pool[pipe][tenant_position]);
        bucket    = int'(entry[8:0]);
        committed = random.range(2000, 40000);
        peak      = random.range(20000, 60000);
        write_bucket(pipe, bucket, bucket_word(committed, peak, 5));
        bucket_pool[pipe].push_back(bucket);
        bucket_pool[pipe].push_back(bucket + 1);
      end
    end
    wait_cycles(32);

    // Full rate, mostly in region
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      out_percent[pipe] = 10;
      offered[pipe]     = 0;
      delivered[pipe]   = 0;
    end
    counting_offered = 1'b1;
    wait_cycles(traffic_cycles);
    counting_offered = 1'b0;
    all_idle();
    wait_cycles(COLOR_LATENCY + 4);

    processed_total = 0;
    offered_total   = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      processed_total += delivered[pipe];
      offered_total   += offered[pipe];
    end
    $display("FIGURE throughput_pct %0.2f", (offered_total == 0) ? 0.0 : 100.0 * processed_total / offered_total);
    $display("FIGURE color_latency_cycles %0d", latency_max);
    if (latency_min != latency_max || latency_max != COLOR_LATENCY) begin
      fail($sformatf("color latency from %0d to %0d, expected %0d", latency_min, latency_max, COLOR_LATENCY));
    end
    if (processed_total != offered_total) begin
      fail($sformatf("%0d of %0d offered updates counted and colored", processed_total, offered_total));
    end

    // Exact counts
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe] = 1'b1;
    end
    drain_and_check(pipes);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      expect_read(partition_address(pipe, 'h08), 32'h0, $sformatf("pipe %0d REFUSED", pipe));
      check_events(pipe, 1'b1);
    end
    check_spill_beats();
  endtask

  // --------------------------------------------------------------------------
  // Test: hazards
  // --------------------------------------------------------------------------
  // Pipe 0 counter lanes, pipe 1 meter and refill, pipe 2 host bucket writes
  task automatic test_hazards();
    bit pipes [PIPES];
    longint unsigned drained;
    int estimate;
    tready_percent = 80;
    for (int pipe = 0; pipe < 3; pipe++) begin
      generator[pipe]      = GEN_RANDOM;
      idle_phase[pipe]     = random.below(16);
      out_percent[pipe]    = 100;
      repeat_percent[pipe] = 0;
      length_low[pipe]     = 1;
      length_high[pipe]    = 100;
    end

    // Refill profile first: every zero bucket uses profile 0
    write_profile(1, 0, {16'd100, 16'd40, 16'd3000, 16'd1000});
    set_region(1, METER_LANE, 0, region_entry(0, 255, 1'b1));
    set_region(1, 0, 0, region_entry(0, 511, 1'b1));
    set_tenant(0, 0, 0, 511, 0, 511, 0, 511, 16, 511, 0, 255);
    set_region(2, METER_LANE, 0, region_entry(0, 255, 1'b1));
    for (int pipe = 0; pipe < 3; pipe++) begin
      generator[pipe] = GEN_IDLE;
    end
    wait_cycles(20);

    // Counter lanes: one flow at distances 1 to 8, lane 3 hammered
    for (int distance = 1; distance <= 8; distance++) begin
      for (int repetition = 0; repetition < 4; repetition++) begin
        plan_update(0, make_update(0, distance, repetition, 100 + distance, 3, 10 + distance));
        for (int gap = 1; gap < distance; gap++) begin
          plan_update(0, make_update(0, 40 + gap, gap, 300 + gap, 3, 1));
        end
      end
      plan_idle(0, 1);
    end

    // Sweep against update: every lane 0 counter non-zero, then a drain whose
    // last record shows where the sweep stands, and updates aimed just ahead
    wait_plans();
    for (int index = 0; index < COUNTERS; index++) begin
      plan_update(0, make_update(0, index % 64, index % 8, index, 3, 1 + index % 50));
    end
    wait_plans();
    model.drain_open[0][0] = 1'b1;
    write_ok(partition_address(0, 'h14), 32'h1);
    drained = model.records[0][0][REASON_DRAIN];
    for (int round = 0; round < 200; round++) begin
      int ahead;
      ahead = model.last_index[0][0] + 2;
      for (int position = 0; position < 15; position++) begin
        int port;
        int traffic_class;
        int flow;
        int length;
        port          = random.below(64);
        traffic_class = random.below(8);
        flow          = (ahead + random.below(3)) % COUNTERS;
        length        = random.range(1, 60);
        plan_update(0, make_update(0, port, traffic_class, flow, 3, length));
      end
      plan_idle(0, 1);
      wait_cycles(16);
    end
    wait_plans();
    drained = model.records[0][0][REASON_DRAIN] - drained;
    $display("sweep against update: %0d drain records, last index %0d", drained, model.last_index[0][0]);
    if (drained < 50) begin
      fail($sformatf("only %0d drain records in 3,200 cycles of traffic", drained));
    end

    // Near-threshold counters swept while they are updated
    for (int traffic_class = 0; traffic_class < 4; traffic_class++) begin
      raw_write_counter(0, 3, 16 + traffic_class, counter_word(PACKET_THRESHOLD - 20, 64'h1000));
    end
    raw_write_counter(0, 0, 200, counter_word(20, BYTE_THRESHOLD - 500));
    for (int round = 0; round < 150; round++) begin
      for (int position = 0; position < 15; position++) begin
        int port;
        int traffic_class;
        int flow;
        int meter;
        int length;
        port          = random.below(64);
        traffic_class = random.below(8);
        flow          = 200;
        if (position % 3 != 0) begin
          flow = random.below(512);
        end
        meter         = random.below(256);
        length        = random.range(1, 60);
        plan_update(0, make_update(0, port, traffic_class, flow, meter, length));
      end
      plan_idle(0, 1);
    end

    // Meter at distances 1 to 8 on bucket 250, refilled late
    write_profile(1, 2, PROFILE_HOLD);
    write_bucket(1, 250, bucket_word(3000, 9000, 2));
    for (int distance = 1; distance <= 8; distance++) begin
      for (int repetition = 0; repetition < 3; repetition++) begin
        plan_update(1, make_update(0, 0, 0, 0, 250, 90 + distance));
        for (int gap = 1; gap < distance; gap++) begin
          plan_update(1, make_update(0, 0, 0, 0, 249, 1));
        end
      end
      plan_idle(1, 1);
    end
    wait_plans();

    // Refill against updates: hammer the buckets near the refill pointer
    for (int round = 0; round < 120; round++) begin
      estimate = int'((cycle - init_end_min) / REFILL_PERIOD) % BUCKETS;
      for (int position = 0; position < 15; position++) begin
        int bucket;
        int length;
        bucket = (estimate + random.range(-2, 3) + BUCKETS) % BUCKETS;
        length = random.range(50, 400);
        plan_update(1, make_update(0, 0, 0, position, bucket, length));
      end
      plan_idle(1, 1);
      wait_cycles(16);
    end
    wait_plans();

    // Host bucket write, then updates at distances 1 to 15 after each idle
    write_profile(2, 1, PROFILE_HOLD);
    write_profile(2, 2, {16'd200, 16'd200, 16'd777, 16'd555});
    for (int attempt = 0; attempt < 8; attempt++) begin
      int bucket;
      bucket = 20 + attempt;
      fork
        write_bucket(2, bucket, bucket_word(5000 + 100 * attempt, 9000, 1 + attempt % 2));
      join_none
      for (int round = 0; round < 16; round++) begin
        plan_idle(2, 1);
        for (int position = 1; position < 16; position++) begin
          plan_update(2, make_update(0, 0, 0, 0, bucket, (position == attempt % 8 + 1) ? 700 : 30));
        end
      end
      wait_plans();
      while (apb_busy) @(posedge core_clk);
    end

    // Host bucket write just ahead of the refill pointer, profile 2 behind it
    for (int attempt = 0; attempt < 10; attempt++) begin
      int bucket;
      estimate = int'((cycle - init_end_min) / REFILL_PERIOD) % BUCKETS;
      bucket   = (estimate + 5) % BUCKETS;
      fork
        write_bucket(2, bucket, bucket_word(1000, 2000, 2));
      join_none
      // Idle pairs at distance 1 to 7: host slot, then background slot
      for (int round = 0; round < 16; round++) begin
        plan_idle(2, 1);
        for (int position = 1; position < 16; position++) begin
          if (position == 1 + attempt % 7) begin
            plan_idle(2, 1);
          end else begin
            plan_update(2, make_update(0, 0, 0, 0, (bucket + 128) % BUCKETS, 0));
          end
        end
      end
      wait_plans();
      while (apb_busy) @(posedge core_clk);
    end

    // Results
    all_idle();
    wait_cycles(40);
    for (int index = 100; index <= 108; index++) begin
      check_counter(0, 0, index);
    end
    for (int index = 16; index < 24; index++) begin
      check_counter(0, 3, index);
    end
    check_counter(0, 0, 200);
    pipes = '{default: 1'b0};
    pipes[0] = 1'b1;
    drain_and_check(pipes);
    check_bucket(1, 250, 1'b0);
    for (int bucket = 0; bucket < 6; bucket++) begin
      int pick;
      pick = random.below(BUCKETS);
      check_bucket(1, pick, 1'b1);
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      check_bucket(2, 20 + attempt, 1'b0);
    end
    check_events(0, 1'b1);
    check_events(1, 1'b1);
    check_events(2, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Test: relocation and the register map
  // --------------------------------------------------------------------------
  task automatic test_relocation();
    int pipe;
    logic [31:0] data;
    logic [20:0] entry;
    pipe = 3;
    tready_percent = 100;

    // Region entries
    set_tenant(pipe, 1, 0, 511, 0, 511, 0, 63, 0, 7, 0, 255);
    set_tenant(pipe, 2, 500, 511, 100, 200, 448, 511, 504, 511, 200, 300);
    set_tenant(pipe, 3, 1, 511, 1, 511, 500, 511, 505, 511, 1, 511);
    entry = region_entry(10, 20, 1'b1);
    entry[19] = ~entry[19];
    set_region(pipe, 0, 4, entry);
    set_region(pipe, METER_LANE, 4, entry);
    entry = region_entry(10, 20, 1'b1);
    entry[20] = ~entry[20];
    set_region(pipe, 1, 4, entry);
    set_region(pipe, 2, 4, region_entry(10, 20, 1'b0));
    set_region(pipe, 3, 4, region_entry(30, 20, 1'b1));
    expect_read(region_address(pipe, 0, 4), 32'(model.region_now(pipe, 0, 4)), "region readback with bad parity");
    expect_read(region_address(pipe, 1, 2), 32'(model.region_now(pipe, 1, 2)), "region readback");
    write_ok(partition_address(pipe, 'h0C), 32'h0000_0000);

    // Lane 1 at port 63 class 7, relocated 256 and 512, full-width sums
    plan_update(pipe, make_update(1, 63, 7, 511, 255, 64));
    plan_update(pipe, make_update(1, 63, 7, 512, 255, 64));
    plan_update(pipe, make_update(3, 63, 7, 8191, 255, 64));
    plan_update(pipe, make_update(3, 10, 7, 510, 254, 64));
    plan_update(pipe, make_update(2, 11, 7, 11, 55, 64));
    plan_update(pipe, make_update(2, 12, 0, 12, 56, 64));
    plan_update(pipe, make_update(2, 63, 7, 11, 100, 64));
    plan_update(pipe, make_update(2, 0, 0, 0, 0, 64));
    plan_update(pipe, make_update(4, 5, 5, 5, 5, 64));
    plan_update(pipe, make_update(1, 0, 0, 0, 0, 0));
    plan_update(pipe, make_update(63, 1, 1, 1, 1, 1));
    plan_idle(pipe, 1);
    for (int count = 0; count < 60; count++) begin
      int tenant;
      int port;
      int traffic_class;
      int flow;
      int meter;
      int length;
      tenant        = 1 + random.below(4);
      port          = random.below(64);
      traffic_class = random.below(8);
      flow          = random.below(1024);
      meter         = random.below(256);
      length        = random.below(200);
      plan_update(pipe, make_update(tenant, port, traffic_class, flow, meter, length));
      if (count % 10 == 9) begin
        plan_idle(pipe, 1);
      end
    end
    wait_plans();
    wait_cycles(20);

    for (int lane = 0; lane < lanes; lane++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (model.touched[pipe][lane][index] && random.chance(lane == 0 ? 30 : 15)) begin
          check_counter(pipe, lane, index);
        end
      end
    end
    check_counter(pipe, 1, 511);
    check_counter(pipe, 0, 511);
    check_counter(pipe, 0, 0);
    check_events(pipe, 1'b1);

    // Register map
    expect_read(top_address('h00), ID_VALUE, "ID");
    expect_read(top_address('h04), {24'h0, 4'd8, 1'b0, 3'(lanes)}, "CONFIG");
    expect_read(top_address('h08), 32'h0, "BIST_STATUS");
    expect_error(top_address('h00), 1'b1, "write of ID");
    expect_error(top_address('h14), 1'b0, "unlisted top register");
    expect_error(20'h90000, 1'b0, "top with paddr[18:16] set");
    expect_error(partition_address(pipe, 'h02), 1'b0, "unaligned");
    expect_error(partition_address(pipe, 'h1C), 1'b0, "unlisted partition register");
    expect_error(partition_address(pipe, 'h00), 1'b1, "write of STATUS");
    expect_error(partition_address(pipe, 'h04), 1'b0, "read of STATUS_CLEAR");
    expect_error(partition_address(pipe, 'h08), 1'b1, "write of REFUSED");
    expect_error(partition_address(pipe, 'h10), 1'b1, "write of PEEK_HI");
    expect_error(partition_address(pipe, 'h18), 1'b1, "write of POSTED");
    expect_error(partition_address(pipe, 'h20), 1'b1, "write of OOR");
    expect_error(partition_address(pipe, 'h70), 1'b0, "event lane 5");
    expect_error(partition_address(pipe, 'h100), 1'b1, "write of BIST_RESULT");
    expect_error(partition_address(pipe, 'h160), 1'b0, "BIST_RESULT 24");
    expect_error(partition_address(pipe, 'h900), 1'b0, "region lane 5");
    expect_error(partition_address(pipe, 'h4004), 1'b1, "write of COUNTER_HI");
    expect_error(partition_address(pipe, 'h8000), 1'b0, "read of CLEAR");
    expect_error(partition_address(pipe, 'hA004), 1'b1, "write of BUCKET_HI");
    expect_error(partition_address(pipe, 'hA804), 1'b1, "write of PROFILE_HI");
    expect_error(partition_address(pipe, 'hAA00), 1'b0, "beyond PROFILE");
    expect_error(partition_address(pipe, 'hC000), 1'b1, "beyond PROFILE");
    expect_error(partition_address(pipe, 'h3FFC), 1'b0, "below COUNTER");
    write_ok(partition_address(pipe, 'h0C), 32'hDEAD_BEEF);
    expect_read(partition_address(pipe, 'h0C), 32'hDEAD_BEEF, "WDATA_HI");
    write_ok(partition_address(pipe, 'h04), 32'h0);
    expect_read(partition_address(pipe, 'h00), 32'h0, "STATUS");
    expect_read(partition_address(pipe, 'h18), 32'h0, "POSTED");
    expect_read(partition_address(pipe, 'h14), 32'h0, "DRAIN");
    expect_read(partition_address(pipe, 'h2C), 32'h0, "UNCORR_FIRST");
    for (int sample = 0; sample < 24; sample++) begin
      logic [19:0] address;
      register_decode_t decoded;
      bit write;
      bit slave_error;
      address = {1'b0, 3'(pipe), 16'(random.below(65536) & 'hFFFC)};
      if (random.chance(20)) begin
        address = {1'b1, 3'b000, 16'(random.below(64) & 'hFFFC)};
      end
      write   = random.chance(20);
      decoded = decode_register(address, write, lanes);
      // Writes only where they change nothing the model tracks
      if (write && !decoded.error && decoded.kind != REG_WDATA_HI && decoded.kind != REG_STATUS_CLEAR) begin
        write = 1'b0;
        decoded = decode_register(address, write, lanes);
      end
      if (decoded.kind == REG_CLEAR || decoded.kind == REG_DRAIN) begin
        continue;
      end
      if (decoded.kind == REG_COUNTER || decoded.kind == REG_BUCKET) begin
        continue;
      end
      apb_access(address, write, 32'h0, data, slave_error);
      if (slave_error != decoded.error) begin
        fail($sformatf("%05h %s: PSLVERR %0d, expected %0d", address, write ? "write" : "read", slave_error, decoded.error));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: spill
  // --------------------------------------------------------------------------
  task automatic test_spill();
    bit pipes [PIPES];
    int waited;
    bit slave_error;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    int posted;
    tready_percent = 40;

    // Pipe 4: threshold counters spread over lane 3 so the sweep meets one soon
    for (int tenant = 0; tenant < 4; tenant++) begin
      set_tenant(4, tenant, 128 * tenant, 128 * tenant + 63, 0, 511, 64 * tenant, 64 * tenant + 63,
                 128 * tenant, 128 * tenant + 7, 0, 255);
    end
    for (int tenant = 0; tenant < 4; tenant++) begin
      raw_write_counter(4, 3, 128 * tenant, counter_word(PACKET_THRESHOLD - 40, 64'h100));
      raw_write_counter(4, 3, 128 * tenant + 1, counter_word(300, BYTE_THRESHOLD - 3000));
    end

    // Parked one below each threshold, never updated: spilled by the drain only
    raw_write_counter(4, 3, 64, counter_word(PACKET_THRESHOLD - 1, 64'h5));
    raw_write_counter(4, 3, 320, counter_word(5, BYTE_THRESHOLD - 1));
    generator[4]      = GEN_RANDOM;
    idle_phase[4]     = 0;
    out_percent[4]    = 5;
    repeat_percent[4] = 20;
    length_low[4]     = 0;
    length_high[4]    = 200;
    tenant_pool[4]    = {0, 1, 2, 3};
    for (int round = 0; round < 20; round++) begin
      for (int tenant = 0; tenant < 4; tenant++) begin
        plan_update(4, make_update(tenant, 1, 0, 5, 0, 100));
        plan_update(4, make_update(tenant, 2, 1, 6, 0, 200));
      end
    end

    // Pipe 5: torn peek of a counter whose bytes carry past bit 31
    set_tenant(5, 0, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    raw_write_counter(5, 0, 7, counter_word(5, 36'hFF0));
    wait_cycles(20);
    read_ok(counter_address(5, 0, 7), low);
    plan_update(5, make_update(0, 0, 0, 7, 0, 'h40));
    wait_plans();
    read_ok(counter_address(5, 0, 7) + 4, high);
    word = {high, low};
    if (word !== counter_word(5, 36'hFF0)) begin
      fail($sformatf("torn peek: %016h, expected %016h latched at the first read", word, counter_word(5, 36'hFF0)));
    end
    check_counter(5, 0, 7);

    // Pipe 5: posted clears into lane 1 with spill_tready low until one is refused
    tready_percent = 0;
    for (int port = 0; port < 32; port++) begin
      plan_update(5, make_update(0, port, 1, 0, 0, 9));
    end
    wait_plans();
    posted = 0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_ok(partition_address(5, 'h18), data);
      if (data[5:3] == 3'd4) begin
        break;
      end
      post_clear(5, 1, 8 * attempt + 1, slave_error);
      if (slave_error) begin
        fail($sformatf("clear %0d refused with %0d waiting", attempt, data[5:3]));
      end
      posted++;
    end
    wait_cycles(50);
    expect_read(partition_address(5, 'h18), 32'(4) << 3, "POSTED with four waiting");
    post_clear(5, 1, 300, slave_error);
    if (!slave_error) begin
      fail("fifth waiting clear accepted");
    end
    // Waiting clears never block other host accesses
    check_counter(5, 0, 0);

    // Sweep records and exact counts; clears race the drain of pipe 5 lane 2
    // on the counters just ahead of its last record
    tready_percent = 40;
    all_idle();
    wait_cycles(40);
    pipes = '{default: 1'b0};
    pipes[4] = 1'b1;
    pipes[5] = 1'b1;
    start_drains(pipes);
    waited = 0;
    while (model.records[5][2][REASON_DRAIN] == 0 && waited < 12000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (model.records[5][2][REASON_DRAIN] == 0) begin
      fail("no drain record from pipe 5 lane 2");
    end
    for (int ahead = 1; ahead <= 4; ahead++) begin
      post_clear(5, 2, (model.last_index[5][2] + ahead) % COUNTERS, slave_error);
    end
    check_drained(pipes);
    if (model.clears_pending(5, 1, 1'b1) != 0 || model.clears_pending(5, 2, 1'b1) != 0) begin
      fail("posted clears without their records");
    end
    if (model.records[4][3][REASON_THRESHOLD] == 0) begin
      fail("no threshold record from pipe 4 lane 3");
    end
    check_events(4, 1'b1);
    check_events(5, 1'b1);
    check_spill_beats();

    sweep_waits_at_due_counter();
    check_spill_beats();
  endtask

  // Sixteen counters of pipe 7 lane 0 are raw-written past the packet
  // threshold with spill_tready low. The lane queue and the merge buffers
  // hold fewer records, so after one lap the sweep waits at the first due
  // counter it could not clear. Peeks show which counter that is (pushed
  // counters read zero), and it is then updated at 15 in 16 cycles while the
  // sweep keeps visiting it, before and after the stream is released.
  task automatic sweep_waits_at_due_counter();
    localparam int PIPE  = 7;
    localparam int LANE  = 0;
    localparam int COUNT = 16;
    bit          pipes [PIPES];
    int          index [COUNT];
    logic [63:0] word [COUNT];
    logic [31:0] data;
    logic [55:0] first;
    bit          pushed [COUNT];
    int          zeros;
    int          runs;
    int          waiting;
    int          hammered;
    int          found;
    longint unsigned before_release;

    tready_percent = 0;
    set_tenant(PIPE, 0, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    for (int position = 0; position < COUNTERS; position++) begin
      index_records[PIPE][LANE][position] = '{default: 0};
    end

    // Due words that share one high word, so WDATA_HI is written once
    first = counter_data(PACKET_THRESHOLD + 1, 'h123);
    word[0] = encode(first);
    found = 1;
    for (longint unsigned packets = PACKET_THRESHOLD + 2; found < COUNT; packets++) begin
      if (check_bits(counter_data(packets, 'h123)) == check_bits(first)) begin
        word[found] = encode(counter_data(packets, 'h123));
        found++;
      end
    end
    write_ok(partition_address(PIPE, 'h0C), word[0][63:32]);
    for (int position = 0; position < COUNT; position++) begin
      index[position] = 7 + 31 * position;
      write_ok(counter_address(PIPE, LANE, index[position]), word[position][31:0]);
      model.raw_write_counter(PIPE, LANE, index[position], word[position],
                              model.narrow_packets(PIPE, LANE, index[position]),
                              model.narrow_bytes(PIPE, LANE, index[position]));
    end

    // One lap with the pipe idle takes 512 visits of 8 cycles
    wait_cycles(4600);
    zeros = 0;
    for (int position = 0; position < COUNT; position++) begin
      read_ok(counter_address(PIPE, LANE, index[position]), data);
      pushed[position] = (data == 32'h0);
      if (!pushed[position] && data !== word[position][31:0]) begin
        fail($sformatf("pipe %0d lane %0d counter %0d reads %08h, written %08h", PIPE, LANE, index[position], data,
                       word[position][31:0]));
      end
      zeros += pushed[position];
    end

    // Cleared counters form one run in sweep order; the next one waits
    runs    = 0;
    waiting = -1;
    for (int position = 0; position < COUNT; position++) begin
      if (pushed[position] && !pushed[(position + COUNT - 1) % COUNT]) begin
        runs++;
      end
      if (!pushed[position] && pushed[(position + COUNT - 1) % COUNT]) begin
        waiting = position;
      end
    end
    $display("sweep of pipe %0d lane %0d: %0d of %0d due counters cleared, waiting at counter %0d", PIPE, LANE, zeros,
             COUNT, (waiting < 0) ? -1 : index[waiting]);
    if (zeros == 0 || zeros == COUNT || runs != 1 || waiting < 0) begin
      fail($sformatf("sweep of pipe %0d lane %0d: %0d of %0d due counters cleared in %0d runs, no waiting point",
                     PIPE, LANE, zeros, COUNT, runs));
      tready_percent = 100;
      return;
    end
    for (int position = 0; position < COUNT; position++) begin
      if (index_records[PIPE][LANE][index[position]][REASON_THRESHOLD] != 0) begin
        fail($sformatf("pipe %0d lane %0d counter %0d: record left with spill_tready low", PIPE, LANE,
                       index[position]));
      end
    end

    // Highest legal rate on the waiting counter, stream released midway
    hammered = index[waiting];
    for (int round = 0; round < 200; round++) begin
      plan_idle(PIPE, 1);
      for (int position = 0; position < 15; position++) begin
        plan_update(PIPE, make_update(0, 0, 0, hammered, 0, 1));
      end
    end
    wait_cycles(150 * 16);
    before_release = model.count_packets[PIPE][LANE][hammered];
    tready_percent = 100;
    wait_plans();

    // Exact counts after a drain lap, one threshold record per due counter,
    // the waiting one taken after the release
    pipes = '{default: 1'b0};
    pipes[PIPE] = 1'b1;
    drain_and_check(pipes);
    for (int position = 0; position < COUNT; position++) begin
      int records;
      int drained;
      records = index_records[PIPE][LANE][index[position]][REASON_THRESHOLD];
      drained = index_records[PIPE][LANE][index[position]][REASON_DRAIN];
      if (records != 1 || (drained != 0 && index[position] != hammered)) begin
        fail($sformatf("pipe %0d lane %0d due counter %0d: %0d threshold and %0d drain records", PIPE, LANE,
                       index[position], records, drained));
      end
    end
    if (longint'(threshold_value[PIPE][LANE][hammered][19:0]) < before_release) begin
      fail($sformatf("pipe %0d lane %0d counter %0d: record holds %0d packets, %0d counted before the release",
                     PIPE, LANE, hammered, threshold_value[PIPE][LANE][hammered][19:0], before_release));
    end
    check_events(PIPE, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Test: ecc
  // --------------------------------------------------------------------------
  // In every counter lane of every pipe, counter A holds a single error in a
  // packet bit and a byte count with bit 24 set, and counter B a double error.
  // One update reads each, A is then cleared (the first posted clear since
  // reset), and two more updates fall one past the region limit, whose
  // distance from the base is even. Records, event counters and UNCORR_FIRST
  // are then compared in every lane.
  task automatic errors_in_every_lane();
    localparam int TENANT = 9;
    int          index_a [COUNTER_LANES];
    int          index_b [COUNTER_LANES];
    logic [55:0] data_a;
    logic [55:0] data_b;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [31:0] data;
    longint unsigned refused_seen;
    longint unsigned oor_seen [REGION_LANES];
    bit          oor_read [REGION_LANES];
    bit          slave_error;
    bit          pipes [PIPES];

    // Lanes 0 and 1 take flow 43 and {5, 3}, lane 2 port 5, lane 3 class 3
    index_a = '{43, 43, 5, 3};
    index_b = '{50, 50, 6, 2};

    // A and B share their high word, so WDATA_HI is written once per pipe
    data_a = counter_data(5000, 36'h0_81AB_CDEF);
    data_b = data_a;
    for (longint unsigned packets = 7000; check_bits(data_b) != check_bits(data_a) || data_b == data_a; packets++) begin
      data_b = counter_data(packets, 36'h0_81AB_CDEF);
    end
    word_a = encode(data_a) ^ (64'h1 << 17);
    word_b = encode(data_b) ^ (64'h3 << 3);

    tready_percent = 100;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        set_region(pipe, lane, TENANT, region_entry(0, (lane == 3) ? 6 : 62, 1'b1));
      end
      // The sweep may find either error first, with the same counts. Each A
      // is updated at once, so that mostly the update finds it.
      write_ok(partition_address(pipe, 'h0C), word_a[63:32]);
      for (int lane = 0; lane < lanes; lane++) begin
        model.allow_uncorrectable(pipe, lane, index_b[lane]);
        write_ok(counter_address(pipe, lane, index_b[lane]), word_b[31:0]);
        model.raw_write_counter(pipe, lane, index_b[lane], word_b, 0, 0);
        model.uncorrectable_expected[pipe][lane]++;
      end
      for (int lane = 0; lane < lanes; lane++) begin
        write_ok(counter_address(pipe, lane, index_a[lane]), word_a[31:0]);
        model.raw_write_counter(pipe, lane, index_a[lane], word_a, model.narrow_packets(pipe, lane, index_a[lane]),
                                model.narrow_bytes(pipe, lane, index_a[lane]));
        model.corrected_expected[pipe][lane]++;
        plan_update(pipe, make_update(TENANT, 5, 3, 43, 0, 100));
      end
      plan_update(pipe, make_update(TENANT, 6, 2, 50, 0, 100));
      plan_update(pipe, make_update(TENANT, 7, 7, 63, 0, 1));
      plan_update(pipe, make_update(TENANT, 63, 0, 0, 0, 1));
    end
    wait_plans();

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        post_clear(pipe, lane, index_a[lane], slave_error);
        if (slave_error) begin
          fail($sformatf("pipe %0d lane %0d: first clear after reset refused", pipe, lane));
        end
      end
    end
    wait_spill_quiet(64);

    // Single errors in data bits 7p to 7p + 6 of every lane in pipe p, so
    // that each data bit is corrected in some partition. One drain of every
    // pipe then reads them all back. A sweep visit within five cycles of the
    // raw write takes its data forwarded, error included, and writes it
    // back as a codeword, so a record may also carry the flipped value,
    // which is then not counted as corrected.
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [31:0] high_word;
      bit          high_written;
      high_written = 1'b0;
      for (int offset = 0; offset < 7; offset++) begin
        logic [55:0] data_c;
        logic [63:0] word_c;
        data_c = counter_data(300 + offset, 36'h0_0000_4000 + offset);
        word_c = encode(data_c);
        word_c[55:0] = data_c ^ (56'h1 << (7 * pipe + offset));
        if (!high_written || word_c[63:32] != high_word) begin
          write_ok(partition_address(pipe, 'h0C), word_c[63:32]);
          high_word    = word_c[63:32];
          high_written = 1'b1;
        end
        for (int lane = 0; lane < lanes; lane++) begin
          write_ok(counter_address(pipe, lane, 200 + offset), word_c[31:0]);
          model.raw_write_counter(pipe, lane, 200 + offset, word_c, model.narrow_packets(pipe, lane, 200 + offset),
                                  model.narrow_bytes(pipe, lane, 200 + offset));
          model.corrected_expected[pipe][lane]++;
        end
      end
    end
    pipes = '{default: 1'b1};
    start_drains(pipes);
    wait_drains(pipes);
    wait_spill_quiet(64);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        for (int offset = 0; offset < 7; offset++) begin
          int          index;
          logic [55:0] data_c;
          logic [55:0] flipped;
          logic [55:0] record;
          index   = 200 + offset;
          data_c  = counter_data(300 + offset, 36'h0_0000_4000 + offset);
          flipped = data_c ^ (56'h1 << (7 * pipe + offset));
          record  = {36'(model.host_bytes[pipe][lane][index]), 20'(model.host_packets[pipe][lane][index])};
          if (record == flipped) begin
            model.raw_write_counter(pipe, lane, index, encode(flipped), model.count_packets[pipe][lane][index],
                                    model.count_bytes[pipe][lane][index]);
            model.corrected_expected[pipe][lane]--;
          end else if (record != data_c) begin
            fail($sformatf("pipe %0d lane %0d counter %0d with data bit %0d flipped: drained %014h, expected %014h",
                           pipe, lane, index, 7 * pipe + offset, record, data_c));
          end
        end
        model.drain_open[pipe][lane] = 1'b0;
      end
    end

    // Two more clears in every lane, one update apart, so that they issue in
    // host slots of both cycle parities
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          plan_update(pipe, make_update(TENANT, 7, 7, 63, 0, 1));
          wait_plans();
        end
        for (int lane = 0; lane < lanes; lane++) begin
          post_clear(pipe, lane, 200 + round, slave_error);
          if (slave_error) begin
            fail($sformatf("pipe %0d lane %0d: clear of counter %0d refused", pipe, lane, 200 + round));
          end
        end
        wait_cycles(200);
      end
    end
    wait_spill_quiet(64);

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        int index;
        index = index_a[lane];
        if (model.host_packets[pipe][lane][index] != model.count_packets[pipe][lane][index] ||
            model.host_bytes[pipe][lane][index] != model.count_bytes[pipe][lane][index]) begin
          fail($sformatf("pipe %0d lane %0d counter %0d: cleared %0d packets %0d bytes, counted %0d packets %0d bytes",
                         pipe, lane, index, model.host_packets[pipe][lane][index], model.host_bytes[pipe][lane][index],
                         model.count_packets[pipe][lane][index], model.count_bytes[pipe][lane][index]));
        end
        if (model.uncorrectable_allowed[pipe][lane].size() != 0) begin
          fail($sformatf("pipe %0d lane %0d: no uncorrectable record of counter %0d", pipe, lane, index_b[lane]));
          model.uncorrectable_allowed[pipe][lane].delete();
        end
      end

      // Event counters of the counter lanes, UNCORR_FIRST cleared again
      read_ok(partition_address(pipe, 'h08), data);
      refused_seen = longint'(data);
      oor_seen = '{default: 0};
      oor_read = '{default: 1'b0};
      for (int lane = 0; lane < lanes; lane++) begin
        read_ok(partition_address(pipe, 'h20 + 'h10 * lane), data);
        oor_seen[lane] = longint'(data);
        oor_read[lane] = 1'b1;
        expect_read(partition_address(pipe, 'h24 + 'h10 * lane), 32'(model.corrected_expected[pipe][lane]),
                    $sformatf("pipe %0d lane %0d CORRECTED", pipe, lane));
        expect_read(partition_address(pipe, 'h28 + 'h10 * lane), 32'(model.uncorrectable_expected[pipe][lane]),
                    $sformatf("pipe %0d lane %0d UNCORRECTABLE", pipe, lane));
        expect_read(partition_address(pipe, 'h2C + 'h10 * lane), 32'h8000_0000 | 32'(index_b[lane]),
                    $sformatf("pipe %0d lane %0d UNCORR_FIRST", pipe, lane));
      end
      model.check_events(pipe, refused_seen, oor_seen, oor_read);
      if (pipe == 6) begin
        for (int lane = 0; lane < lanes; lane++) begin
          write_ok(partition_address(pipe, 'h2C + 'h10 * lane), 32'h0);
        end
      end
    end
    check_spill_beats();
  endtask

  task automatic test_ecc();
    int pipe;
    logic [63:0] word;
    logic [31:0] data;
    bit slave_error;
    errors_in_every_lane();
    pipe = 6;
    tready_percent = 0;
    set_tenant(pipe, 0, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    write_profile(pipe, 1, PROFILE_HOLD);

    // Counter lane 0: single errors in data and check bits, two double errors
    word = counter_word(1000, 64000);
    raw_write_counter(pipe, 0, 10, word ^ (64'h1 << 17));
    model.corrected_expected[pipe][0]++;
    raw_write_counter(pipe, 0, 11, word ^ (64'h1 << 60));
    model.corrected_expected[pipe][0]++;
    raw_write_counter(pipe, 0, 14, word ^ (64'h1 << 40));
    model.corrected_expected[pipe][0]++;
    plan_update(pipe, make_update(0, 0, 0, 10, 0, 50));
    plan_idle(pipe, 8);
    wait_plans();
    check_counter(pipe, 0, 11);
    check_counter(pipe, 0, 14);

    raw_write_counter(pipe, 0, 12, word ^ (64'h3 << 5));
    model.allow_uncorrectable(pipe, 0, 12);
    plan_update(pipe, make_update(0, 0, 0, 12, 0, 70));
    plan_idle(pipe, 8);
    wait_plans();
    model.uncorrectable_expected[pipe][0]++;
    expect_read(partition_address(pipe, 'h2C), 32'h8000_0000 | 32'd12, "UNCORR_FIRST after one error");

    raw_write_counter(pipe, 0, 13, word ^ (64'h1 << 3) ^ (64'h1 << 58));
    model.allow_uncorrectable(pipe, 0, 13);
    peek_counter(pipe, 0, 13, word);
    model.uncorrectable_expected[pipe][0]++;
    if (word !== 64'h0) begin
      fail($sformatf("peek of an uncorrectable counter returned %016h", word));
    end
    expect_read(partition_address(pipe, 'h2C), 32'hC000_0000 | 32'd12, "UNCORR_FIRST after two errors");
    write_ok(partition_address(pipe, 'h2C), 32'h0);
    read_ok(partition_address(pipe, 'h2C), data);
    if (data[31:30] != 2'b00) begin
      fail($sformatf("UNCORR_FIRST %08h after a write", data));
    end

    // Lane 3 double error while the queue is stalled
    raw_write_counter(pipe, 3, 5, counter_word(7, 7) ^ (64'h3 << 30));
    model.allow_uncorrectable(pipe, 3, 5);
    plan_update(pipe, make_update(0, 0, 5, 1, 0, 1));
    plan_idle(pipe, 8);
    wait_plans();
    model.uncorrectable_expected[pipe][3]++;
    expect_read(partition_address(pipe, 'h5C), 32'h8000_0000 | 32'd5, "lane 3 UNCORR_FIRST");

    // Buckets: single error corrected, double error restarts at zero
    write_bucket(pipe, 30, bucket_word(5000, 8000, 1) ^ (64'h1 << 33));
    model.corrected_expected[pipe][METER_LANE]++;
    write_bucket(pipe, 31, bucket_word(5000, 8000, 1) ^ (64'h5 << 2));
    model.uncorrectable_expected[pipe][METER_LANE]++;
    plan_idle(pipe, 4);
    plan_update(pipe, make_update(0, 0, 0, 0, 30, 100));
    plan_update(pipe, make_update(0, 0, 0, 0, 31, 100));
    plan_idle(pipe, 8);
    wait_plans();
    expect_read(partition_address(pipe, 'h6C), 32'h8000_0000 | 32'd31, "meter UNCORR_FIRST");
    check_bucket(pipe, 30, 1'b0);
    check_bucket(pipe, 31, 1'b0);

    // Release the stream; every record arrives
    tready_percent = 60;
    wait_spill_quiet(64);
    check_counter(pipe, 0, 10);
    check_counter(pipe, 0, 12);
    check_counter(pipe, 0, 13);
    check_counter(pipe, 3, 5);
    check_events(pipe, 1'b1);
    check_spill_beats();
    if (model.records[pipe][0][REASON_UNCORRECTABLE] < 1) begin
      fail("no uncorrectable record from lane 0");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: resets
  // --------------------------------------------------------------------------
  task automatic traffic_everywhere();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      generator[pipe]      = GEN_RANDOM;
      idle_phase[pipe]     = random.below(16);
      out_percent[pipe]    = 20;
      repeat_percent[pipe] = 10;
      length_low[pipe]     = 0;
      length_high[pipe]    = 300;
    end
  endtask

  // Fresh state after init: tables, counters, buckets and events at zero
  task automatic check_clean(int pipe);
    logic [63:0] word;
    bit slave_error;
    int lane;
    int tenant;
    int index;
    lane   = random.below(lanes);
    tenant = random.below(TENANTS);
    expect_read(region_address(pipe, lane, tenant), 32'h0, "region after reset");
    expect_read(region_address(pipe, METER_LANE, random.below(TENANTS)), 32'h0, "meter region after reset");
    lane   = random.below(lanes);
    index  = random.below(COUNTERS);
    peek_counter(pipe, lane, index, word);
    if (word !== 64'h0) begin
      fail($sformatf("pipe %0d: counter after reset reads %016h", pipe, word));
    end
    peek_word(bucket_address(pipe, random.below(BUCKETS)), word, slave_error);
    if (word !== 64'h0 || slave_error) begin
      fail($sformatf("pipe %0d: bucket after reset reads %016h", pipe, word));
    end
    peek_word(profile_address(pipe, random.below(PROFILES)), word, slave_error);
    if (word !== 64'h0 || slave_error) begin
      fail($sformatf("pipe %0d: profile after reset reads %016h", pipe, word));
    end
    expect_read(partition_address(pipe, 'h24), 32'h0, "CORRECTED after reset");
    expect_read(partition_address(pipe, 'h28), 32'h0, "UNCORRECTABLE after reset");
    expect_read(partition_address(pipe, 'h2C), 32'h0, "UNCORR_FIRST after reset");
  endtask

  // One access per core reset, started as soon as the APB half has left
  // reset: the core half leaves it at the fourth core edge after core_rst_n
  // rises and the APB half two pclk edges later. The access then reaches
  // partition 0 well inside its 128-cycle initialization pass, which the
  // STATUS read of the first reset confirms.
  task automatic accesses_during_init();
    logic [31:0] data;
    bit          slave_error;
    for (int kind = 0; kind < 4; kind++) begin
      core_reset_pulse();
      repeat (4) @(posedge core_clk);
      repeat (2) @(posedge pclk);
      case (kind)
        0: begin
          reg_read(partition_address(0, 'h00), data, slave_error);
          if (slave_error || data[0] !== 1'b1) begin
            fail($sformatf("STATUS read during init: PSLVERR %0d, data %08h", slave_error, data));
          end
        end
        1: begin
          reg_write(region_address(0, 1, 9), 32'(region_entry(3, 40, 1'b1)), slave_error);
          if (!slave_error) begin
            fail("REGION write during init: no PSLVERR");
          end
        end
        2: begin
          reg_read(counter_address(0, 2, 17), data, slave_error);
          if (!slave_error || data !== 32'h0) begin
            fail($sformatf("COUNTER read during init: PSLVERR %0d, data %08h", slave_error, data));
          end
        end
        default: begin
          reg_write(clear_address(0, 3, 5), 32'h0, slave_error);
          if (!slave_error) begin
            fail("CLEAR during init: no PSLVERR");
          end
        end
      endcase
      $display("init access %0d: %0d core cycles after the reset released, PSLVERR %0d", kind,
               apb_end_cycle - reset_release_cycle, slave_error);
      wait_init(0);
      if (kind == 1) begin
        expect_read(region_address(0, 1, 9), 32'h0, "REGION written during init");
      end
      if (kind == 3) begin
        expect_read(partition_address(0, 'h18), 32'h0, "POSTED after a CLEAR during init");
      end
    end
  endtask

  task automatic test_resets();
    realtime reset_time;
    logic [31:0] data;
    bit slave_error;
    bit pipes [PIPES];

    // Random start state (memories and registers) was reset at start-up;
    // updates during init are refused or out of region
    traffic_everywhere();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      out_percent[pipe] = 100;
    end
    check_clean(0);
    check_clean(7);
    for (int macro = 0; macro < MACROS; macro++) begin
      expect_read(partition_address(0, 'h100 + 4 * macro), 32'h0, $sformatf("pipe 0 BIST_RESULT %0d before any run", macro));
    end
    set_tenant(1, 0, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    tenant_pool[1] = {0};
    out_percent[1] = 10;
    tready_percent = 50;
    wait_cycles(300);

    // Core reset alone in mid-traffic with an APB access outstanding
    fork
      begin
        reg_read(counter_address(1, 0, 3), data, slave_error);
      end
      begin
        wait_cycles(random.range(1, 20));
        core_reset_begin();
      end
    join
    reset_time = reset_assert_time;
    if (spill_tvalid !== 1'b0) begin
      fail("spill_tvalid high during core reset");
    end
    if ($realtime < reset_time + core_period_ns * 20) begin
      reg_read(top_address('h00), data, slave_error);
      if (!slave_error) begin
        fail("access during core reset without PSLVERR");
      end
    end
    if ($realtime < reset_time + core_period_ns * CORE_RESET_CYCLES) begin
      #(reset_time + core_period_ns * CORE_RESET_CYCLES + 0.01 - $realtime);
    end

    // APB access starting in the first APB cycle after the reset ends
    fork
      core_reset_end();
      begin
        reg_read(top_address('h00), data, slave_error);
        if (!slave_error && data !== ID_VALUE) begin
          fail($sformatf("first access after core reset read %08h", data));
        end
      end
    join
    tenant_pool[1].delete();
    out_percent[1] = 100;
    wait_init(0);
    check_clean(1);

    // APB reset alone in mid-traffic: core state untouched
    set_tenant(2, 5, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    tenant_pool[2] = {5};
    out_percent[2] = 0;
    wait_cycles(100);
    apb_reset_pulse();
    @(posedge pclk);
    expect_read(top_address('h00), ID_VALUE, "first access after APB reset");
    wait_cycles(500);

    // Both resets together, each at its minimum, in mid-traffic
    fork
      core_reset_pulse();
      apb_reset_pulse();
    join
    tenant_pool[2].delete();
    out_percent[2] = 100;
    wait_init(3);
    accesses_during_init();
    set_tenant(2, 5, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    tenant_pool[2] = {5};
    out_percent[2] = 0;
    wait_cycles(600);

    all_idle();
    wait_cycles(40);
    pipes = '{default: 1'b0};
    pipes[2] = 1'b1;
    drain_and_check(pipes);
    check_events(1, 1'b0);
    check_events(2, 1'b1);
    check_events(5, 1'b0);
    check_spill_beats();

    bist_with_core_reset();
    core_reset_inside_reads();
  endtask

  // --------------------------------------------------------------------------
  // BIST requested during the core reset
  // --------------------------------------------------------------------------
  // A run requested before the core reset ends starts its sessions when the
  // initialization pass ends, so bist_done of a partition rises a fixed
  // number of cycles after STATUS[0] drops. Both edges are read on partition
  // 5 with single-cycle aim. The enable edge of a STATUS read is fixed first
  // and the core reset is released a chosen number of cycles before it. The
  // offset at which the read first sees STATUS[0] low is found by bisection,
  // and the runs then read STATUS one cycle before and at the done edge.
  // The distance was measured on the design and is held like BIST_RUN_CYCLES
  localparam int BIST_PROBE_PIPE     = 5;
  localparam int INIT_TO_DONE_CYCLES = 3857;

  // STATUS read with the core reset released offset cycles before its enable edge
  task automatic status_after_reset(int pipe, longint offset, bit with_bist, output logic [31:0] data);
    longint enable_cycle;
    longint release_cycle;
    int     edges;
    bit     slave_error;

    core_reset_begin();
    bist_req = with_bist;
    wait_cycles(CORE_RESET_CYCLES + 2);

    @(posedge pclk);
    edges = 2;
    do begin
      edges++;
      enable_cycle = cycle + longint'($floor(($realtime + edges * APB_PERIOD_NS - last_core_edge) / core_period_ns));
    end while (enable_cycle - offset < cycle + 8);
    release_cycle = enable_cycle - offset;

    fork
      begin
        do @(negedge core_clk); while (cycle < release_cycle);
        core_reset_end();
      end
      begin
        repeat (edges - 2) @(posedge pclk);
        reg_read(partition_address(pipe, 'h00), data, slave_error);
      end
    join
    if (apb_enable_cycle != enable_cycle || reset_release_cycle != release_cycle) begin
      fail($sformatf("STATUS probe: enable edge %0d and release %0d, aimed at %0d and %0d", apb_enable_cycle,
                     reset_release_cycle, enable_cycle, release_cycle));
    end
    if (slave_error) begin
      fail($sformatf("STATUS probe of pipe %0d %0d cycles after the reset: PSLVERR", pipe, offset));
    end
  endtask

  // Smallest release offset at which the read sees initialization ended
  task automatic find_init_end(int pipe, output longint first_idle);
    logic [31:0] data;
    longint      low;
    longint      high;
    longint      middle;
    low  = 60;
    high = 316;
    status_after_reset(pipe, low, 1'b0, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS %08h %0d cycles after the reset, expected initialization running", data, low));
    end
    status_after_reset(pipe, high, 1'b0, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("STATUS %08h %0d cycles after the reset, expected initialization ended", data, high));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      status_after_reset(pipe, middle, 1'b0, data);
      if (data[0]) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    first_idle = high;
  endtask

  task automatic bist_with_core_reset();
    logic [31:0] data;
    longint      first_idle;
    longint      ack_wait;

    all_idle();
    find_init_end(BIST_PROBE_PIPE, first_idle);
    $display("BIST with core reset: pipe %0d reads STATUS[0] low from release offset %0d", BIST_PROBE_PIPE, first_idle);

    for (int late = 0; late < 2; late++) begin
      status_after_reset(BIST_PROBE_PIPE, first_idle + INIT_TO_DONE_CYCLES - 1 + late, 1'b1, data);
      $display("BIST with core reset: STATUS %08h at %0d cycles after initialization", data,
               INIT_TO_DONE_CYCLES - 1 + late);
      if (data !== ((late == 0) ? 32'h2 : 32'h6)) begin
        fail($sformatf("pipe %0d STATUS %08h %0d cycles after initialization ended, expected %08h", BIST_PROBE_PIPE,
                       data, INIT_TO_DONE_CYCLES - 1 + late, (late == 0) ? 32'h2 : 32'h6));
      end
      ack_wait = 0;
      while (bist_ack !== 1'b1 && ack_wait < 20000) begin
        @(posedge core_clk);
        ack_wait++;
      end
      if (bist_ack !== 1'b1) begin
        fail("bist_ack never rose after a run requested during the core reset");
      end
      bist_req = 1'b0;
      while (bist_ack !== 1'b0) begin
        @(posedge core_clk);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset inside a read
  // --------------------------------------------------------------------------
  // Read with core_rst_n dropped cut_ns after pclk edge cut_edge of the
  // transfer (edge 0 starts the setup phase), or after the edge that raises
  // apb_pready when cut_edge is negative. Returns the response, the edge
  // after which core_rst_n fell (negative if the transfer completed first),
  // whether apb_pready was already high then, and the count of pclk edges
  // from the fall to the edge that completed the transfer.
  task automatic apb_read_cut(input logic [19:0] address, input int cut_edge, input real cut_ns,
                              output logic [31:0] read_data, output bit slave_error, output int fall_edge,
                              output bit fall_in_response, output int edges_after_fall);
    int edge_count;
    bit fallen;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    fallen           = 1'b0;
    fall_edge        = -1;
    fall_in_response = 1'b0;
    edges_after_fall = 0;
    @(posedge pclk);
    apb_start_cycle = cycle;
    apb_start_count++;
    edge_count = 0;

    forever begin
      // Stimulus and the fall inside this pclk cycle
      fork
        begin
          #(APB_DRIVE_NS);
          if (edge_count == 0) begin
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;
            apb_paddr   = address;
            apb_pwdata  = '0;
          end else if (edge_count == 1) begin
            apb_penable = 1'b1;
          end
        end
        begin
          #(cut_ns);
          if (!fallen && (edge_count == cut_edge || (cut_edge < 0 && apb_pready === 1'b1))) begin
            fall_in_response = apb_pready === 1'b1;
            fall_edge        = edge_count;
            fallen           = 1'b1;
            core_reset_assert();
          end
        end
      join

      @(posedge pclk);
      edge_count++;
      if (fallen) begin
        edges_after_fall++;
      end
      if (edge_count == 1) begin
        apb_enable_cycle = cycle;
      end
      if (edge_count == 2) begin
        apb_access_cycle = cycle;
      end
      if (edge_count >= 2 && apb_pready === 1'b1) begin
        break;
      end
      if (edge_count > 3000) begin
        fail($sformatf("APB access to %05h never completed", address));
        break;
      end
    end
    read_data     = apb_prdata;
    slave_error   = apb_pslverr === 1'b1;
    apb_end_cycle = cycle;
    apb_transfers++;
    #(APB_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  // One read of ID or of WDATA_HI of a partition cut by a core reset. The
  // reset is then held past its minimum and released, and ID must read back
  // normally once initialization has ended.
  task automatic read_cut_by_reset(input bit top, input int partition, input int cut_edge, input real cut_ns,
                                   output bit fall_in_response, output bit fallen);
    logic [19:0] address;
    logic [31:0] held;
    logic [31:0] data;
    bit          slave_error;
    int          fall_edge;
    int          edges;
    int          edge_limit;
    string       where;

    // Target with a non-zero value before the reset
    if (top) begin
      address = top_address('h00);
      held    = ID_VALUE;
    end else begin
      address = partition_address(partition, 'h0C);
      held    = {8'hC7, 8'(partition), 16'(random.range(1, 65535))};
      write_ok(address, held);
    end

    apb_read_cut(address, cut_edge, cut_ns, data, slave_error, fall_edge, fall_in_response, edges);
    fallen = fall_edge >= 0;
    if (!fallen) begin
      if (slave_error || data !== held) begin
        fail($sformatf("read of %05h that ended before the core reset: PSLVERR %0d, data %08h, expected %08h",
                       address, slave_error, data, held));
      end
      return;
    end
    where = $sformatf("core reset %0d ps after edge %0d of a read of %05h (apb_pready %0d)", int'(cut_ns * 1000.0),
                      fall_edge, address, fall_in_response);
    $display("%s: PSLVERR %0d, data %08h, %0d edges after the fall", where, slave_error, data, edges);

    // A fall in the setup phase is seen at the first edge of the access
    // phase, which the registered response then follows, so it gets one
    // more edge than a fall in the access phase.
    edge_limit = (fall_edge == 0) ? 3 : 2;
    if (!slave_error || data !== 32'h0 || edges > edge_limit) begin
      fail($sformatf("%s: PSLVERR %0d, data %08h, %0d edges after the fall, expected PSLVERR, data 0 within %0d",
                     where, slave_error, data, edges, edge_limit));
    end

    // Release, initialization and a normal access
    if ($realtime < reset_assert_time + core_period_ns * CORE_RESET_CYCLES + 0.01) begin
      #(reset_assert_time + core_period_ns * CORE_RESET_CYCLES + 0.01 - $realtime);
    end
    @(negedge core_clk);
    core_reset_end();
    wait_init(partition);
    expect_read(top_address('h00), ID_VALUE, "ID after a core reset inside a read");
    if (!top) begin
      expect_read(address, 32'h0, "WDATA_HI after a core reset inside a read");
    end
  endtask

  // The fall first steps through the cycles of the transfer up to the one in
  // which apb_pready is high, and is then placed at several points of that
  // cycle. The partition changes with every partition read.
  task automatic core_reset_inside_reads();
    int  partition;
    bit  fall_in_response;
    bit  fallen;
    real cut_ns;
    partition = 0;
    for (int target = 0; target < 2; target++) begin
      bit top;
      top = target == 0;

      // Each cycle of the transfer
      for (int cut_edge = 0; cut_edge < 16; cut_edge++) begin
        if (cut_edge == 0) begin
          cut_ns = 0.01 * random.range(450, 980);
        end else begin
          cut_ns = 0.01 * random.range(5, 995);
        end
        read_cut_by_reset(top, partition, cut_edge, cut_ns, fall_in_response, fallen);
        if (!top) begin
          partition = (partition + 1) % PIPES;
        end
        if (fall_in_response || !fallen) begin
          break;
        end
      end

      // Points inside the cycle that presents the response
      for (int shot = 0; shot < 6; shot++) begin
        case (shot)
          0:       cut_ns = 0.05;
          1:       cut_ns = 1.0;
          2:       cut_ns = 9.9;
          default: cut_ns = 0.01 * random.range(5, 995);
        endcase
        read_cut_by_reset(top, partition, -1, cut_ns, fall_in_response, fallen);
        if (!fallen) begin
          fail($sformatf("read completed with apb_pready low %0d ps after every edge, so no core reset fell",
                         int'(cut_ns * 1000.0)));
        end
        if (!top) begin
          partition = (partition + 1) % PIPES;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: APB reset at every cycle of a transfer
  // --------------------------------------------------------------------------
  task automatic test_apb_reset();
    logic [31:0] data;
    bit slave_error;
    bit pipes [PIPES];
    int length;
    logic [31:0] previous;
    traffic_everywhere();
    set_tenant(0, 0, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    tenant_pool[0] = {0};
    out_percent[0] = 0;
    write_ok(partition_address(0, 'h0C), 32'h1111_0000);
    previous = 32'h1111_0000;

    // Length of a slow read in APB cycles
    @(posedge pclk);
    length = 0;
    fork
      reg_read(counter_address(0, 0, 1), data, slave_error);
      begin
        wait (apb_psel === 1'b1);
        while (apb_psel === 1'b1) begin
          @(posedge pclk);
          length++;
        end
      end
    join
    $display("APB peek takes %0d APB cycles", length);

    for (int offset = 0; offset <= length + 2; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        logic [19:0] address;
        logic [31:0] value;
        bit write;
        value = 32'h2222_0000 + 32'(offset * 4 + kind);
        case (kind)
          0: begin address = counter_address(0, 0, 1); write = 1'b0; end
          1: begin address = partition_address(0, 'h0C); write = 1'b1; end
          default: begin address = clear_address(0, 2, offset); write = 1'b1; end
        endcase

        // The transfer, cut by presetn after a number of APB cycles
        if (kind == 2) begin
          model.expect_clear(0, 2, offset, 1'b1);
        end
        @(posedge pclk);
        apb_busy = 1'b1;
        #(APB_DRIVE_NS);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = value;
        for (int step = 0; step < offset; step++) begin
          bit completed;
          @(posedge pclk);
          completed = apb_pready === 1'b1 && apb_penable;
          #(APB_DRIVE_NS);
          if (completed) begin
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
          end else begin
            apb_penable = apb_psel;
          end
        end
        #1;
        presetn     = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        #(APB_PERIOD_NS * APB_RESET_CYCLES);
        @(negedge pclk);
        presetn = 1'b1;
        apb_busy = 1'b0;

        // First cycle after the reset: read WDATA_HI
        apb_access(partition_address(0, 'h0C), 1'b0, '0, data, slave_error);
        if (slave_error) begin
          fail($sformatf("access after APB reset at cycle %0d: PSLVERR", offset));
        end else if (data !== previous && !(kind == 1 && data === value)) begin
          fail($sformatf("access after APB reset at cycle %0d of a %s: WDATA_HI %08h, expected %08h%s",
                         offset, (kind == 0) ? "peek" : (kind == 1) ? "write" : "clear", data, previous,
                         (kind == 1) ? $sformatf(" or %08h", value) : ""));
        end
        previous = data;
      end
    end

    // Core reset at every APB cycle of an outstanding peek, then an access
    // in the first APB cycle after the reset ends
    for (int offset = 0; offset <= length + 2; offset++) begin
      bit first_error;
      wait_init(0);
      fork
        begin
          logic [31:0] cut_data;
          bit cut_error;
          reg_read(counter_address(0, 0, 1), cut_data, cut_error);
        end
        begin
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          core_reset_pulse();
          reg_read(top_address('h00), data, first_error);
          if (!first_error && data !== ID_VALUE) begin
            fail($sformatf("first access after a core reset at APB cycle %0d read %08h", offset, data));
          end
        end
      join
    end
    wait_init(0);

    // Counted traffic again
    set_tenant(0, 0, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    tenant_pool[0] = {0};
    out_percent[0] = 0;
    wait_cycles(600);
    all_idle();
    wait_cycles(40);
    pipes = '{default: 1'b0};
    pipes[0] = 1'b1;
    drain_and_check(pipes);
    check_events(0, 1'b1);
    check_events(3, 1'b0);
    check_spill_beats();
  endtask

  // --------------------------------------------------------------------------
  // Test: BIST
  // --------------------------------------------------------------------------
  // Each # of a name pattern takes the next number
  function automatic string instance_name(string pattern, int first, int second);
    string result;
    int used;
    result = "";
    used   = 0;
    for (int position = 0; position < pattern.len(); position++) begin
      if (pattern.getc(position) == "#") begin
        result = {result, $sformatf("%0d", (used == 0) ? first : second)};
        used++;
      end else begin
        result = {result, pattern.substr(position, position)};
      end
    end
    return result;
  endfunction

  // Names compared as the macro models compare them: brackets as
  // underscores, escapes and spaces left out
  function automatic string plain_name(string name);
    string plain;
    plain = "";
    for (int position = 0; position < name.len(); position++) begin
      if (name.getc(position) == "[" || name.getc(position) == "]") begin
        plain = {plain, "_"};
      end else if (name.getc(position) != "\\" && name.getc(position) != " ") begin
        plain = {plain, name.substr(position, position)};
      end
    end
    return plain;
  endfunction

  function automatic bit name_contains(string name, string text);
    for (int start = 0; start + text.len() <= name.len(); start++) begin
      if (name.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Macros whose instance path holds a +stuck_macro text. A text may name
  // one macro or many, in one partition or in all of them.
  function automatic int mark_stuck_macros(string text, ref bit stuck [PIPES][MACROS]);
    string names [MACROS];
    string plain;
    int    marked;
    for (int macro = 0; macro < 16; macro++) begin
      names[macro] = instance_name(COUNTER_MACRO_TEXT, macro / 4, macro % 4);
    end
    names[16] = instance_name(BUCKET_MACRO_TEXT, 0, 0);
    names[17] = instance_name(BUCKET_MACRO_TEXT, 1, 0);
    names[18] = PROFILE_MACRO_TEXT;
    for (int lane = 0; lane < 4; lane++) begin
      names[19 + lane] = instance_name(COUNTER_REGION_TEXT, lane, 0);
    end
    names[23] = METER_REGION_TEXT;
    plain  = plain_name(text);
    marked = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        stuck[pipe][macro] = plain.len() > 0 &&
                             name_contains(plain_name($sformatf("dut.%s%0d.%s", STUCK_PIPE_TEXT, pipe, names[macro])), plain);
        marked += stuck[pipe][macro];
      end
    end
    return marked;
  endfunction

  // The request falls 0.37 of a cycle after an edge, as it rises, clear of
  // the edge at which its synchronizer samples it
  task automatic drop_bist_req();
    @(posedge core_clk);
    #(core_period_ns * 0.37);
    bist_req = 1'b0;
  endtask

  // First edge whose update a partition refuses, from updates of one tenant
  // with the meter in region: the edge is between the last colored update
  // and the first refused one.
  task automatic refusal_edges(int pipe, longint after, int tenant_only, output longint low, output longint high);
    longint last_served;
    wait_cycles(60);
    last_served = after;
    high        = -1;
    foreach (color_log[pipe][position]) begin
      color_entry_t entry;
      entry = color_log[pipe][position];
      if (entry.at > after && entry.valid && high < 0 && (tenant_only == 0 || int'(entry.data[51:46]) == tenant_only)) begin
        if (entry.color == COLOR_NONE) begin
          high = entry.at;
        end else begin
          last_served = entry.at;
        end
      end
    end
    low = last_served + 1;
    if (high < 0) begin
      fail($sformatf("pipe %0d: no refused update after edge %0d", pipe, after));
      high = low;
    end
  endtask

  // The refusal edge seen in the colors against the fixed latency of the
  // request raised after edge raise_cycle
  function automatic void check_refusal_edge(longint low, longint high, longint raise_cycle);
    longint expected;
    expected = raise_cycle + 1 + BIST_REFUSAL_EDGES;
    $display("BIST entry: updates refused from edge %0d to %0d after the request, expected %0d",
             low - raise_cycle, high - raise_cycle, expected - raise_cycle);
    if (expected < low || expected > high) begin
      fail($sformatf("BIST entry: first refused update between edges %0d and %0d, expected at %0d", low, high,
                     expected));
    end
  endfunction

  // A CLEAR, then a DRAIN write, aimed at the first cycles in which partition
  // 0 sees bist_mode. The request is raised so that the refusal edge falls
  // on the edge at which the partition decides the access, or one edge after
  // it, from the fixed latencies of the BIST request and the APB bridge. Two
  // REGION writes with idles every other cycle, one on either parity, first
  // confirm the bridge's figure (the entry is used from the next update on),
  // and the aim is checked afterwards against the refusal edge of the run.
  // Waits for the acknowledge of a memory test run requested at or after
  // since, clears the model's memories as the run does, and drops the request
  task automatic finish_bist_run(longint since);
    longint ack_cycle;
    while (bist_ack !== 1'b1 && cycle < since + 60000) begin
      @(posedge core_clk);
    end
    ack_cycle = cycle;
    if (bist_ack !== 1'b1) begin
      fail("bist_ack never rose");
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      model.bist_wipe(pipe, ack_cycle - 40);
    end
    drop_bist_req();
    while (bist_ack !== 1'b0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic bist_entry_races();
    localparam int TENANT = 5;
    logic [20:0] entry;
    logic [31:0] data;
    longint      landing;
    longint      first_landing;
    longint      access_cycle;
    longint      decide_cycle;
    longint      refusal_cycle;
    longint      marker;
    longint      raise_cycle;
    longint      raise_at;
    longint      mode_low;
    longint      mode_high;
    int          records;
    bit          slave_error;

    // Idle slot taken by a REGION write of partition 0
    generator[0] = GEN_IDLE;
    wait_cycles(20);
    ignoring[0] = 1'b1;
    for (int step = 0; step < 160; step++) begin
      plan_idle(0, 1);
      plan_update(0, make_update(TENANT, 0, 0, 0, 0, 1));
    end
    color_log[0].delete();
    color_logging[0] = 1'b1;
    entry = region_entry(0, 255, 1'b1);
    write_ok(region_address(0, METER_LANE, TENANT), 32'(entry));
    wait_plans();
    landing = -1;
    foreach (color_log[0][position]) begin
      if (color_log[0][position].at > apb_start_cycle && color_log[0][position].valid &&
          color_log[0][position].color != COLOR_NONE && landing < 0) begin
        landing = color_log[0][position].at - 1;
      end
    end
    if (landing < 0) begin
      fail("REGION write of pipe 0 never used");
      return;
    end
    first_landing = landing - apb_access_cycle;

    // Again with idles on the other parity: one of the two writes took the
    // idle right after its decision edge
    write_ok(region_address(0, METER_LANE, TENANT), 32'h0);
    @(posedge pclk);
    access_cycle          = cycle_after(3.0 * APB_PERIOD_NS);
    pattern_kind[0]       = PATTERN_ALTERNATE;
    pattern_target[0]     = TENANT;
    pattern_origin[0]     = access_cycle + first_landing + 1;
    generator[0]          = GEN_PATTERN;
    color_log[0].delete();
    write_ok(region_address(0, METER_LANE, TENANT), 32'(entry));
    wait_cycles(30);
    generator[0] = GEN_IDLE;
    wait_cycles(COLOR_LATENCY + 4);
    ignoring[0] = 1'b0;
    model.write_region(0, METER_LANE, TENANT, entry, cycle);
    landing = -1;
    foreach (color_log[0][position]) begin
      if (color_log[0][position].at > apb_start_cycle && color_log[0][position].valid &&
          color_log[0][position].color != COLOR_NONE && landing < 0) begin
        landing = color_log[0][position].at - 1;
      end
    end
    if (access_cycle != apb_access_cycle) begin
      fail($sformatf("REGION write of pipe 0: access edge predicted at %0d, seen at %0d", access_cycle,
                     apb_access_cycle));
      return;
    end
    if (landing < 0 || !((first_landing == APB_DECIDE_EDGES + 1 && landing - apb_access_cycle == APB_DECIDE_EDGES + 2) ||
                         (first_landing == APB_DECIDE_EDGES + 2 && landing - apb_access_cycle == APB_DECIDE_EDGES + 1))) begin
      fail($sformatf("REGION write of pipe 0: idles %0d and %0d edges after the access edge, expected %0d and %0d",
                     first_landing, landing - apb_access_cycle, APB_DECIDE_EDGES + 1, APB_DECIDE_EDGES + 2));
      return;
    end

    for (int kind = 0; kind < 2; kind++) begin
      // Updates every cycle but one in 16 show the refusal edge
      for (int round = 0; round < 40; round++) begin
        plan_idle(0, 1);
        for (int step = 0; step < 15; step++) begin
          plan_update(0, make_update(TENANT, 0, 0, 0, 0, 1));
        end
      end
      color_log[0].delete();
      color_logging[0] = 1'b1;
      records = index_records[0][1][77][REASON_HOST_CLEAR];
      if (kind == 0) begin
        model.expect_clear(0, 1, 77, 1'b1);
      end else begin
        for (int lane = 0; lane < lanes; lane++) begin
          model.drain_open[0][lane] = 1'b1;
        end
      end
      marker = apb_start_count;
      fork
        begin
          if (kind == 0) begin
            reg_write(clear_address(0, 1, 77), 32'h0, slave_error);
          end else begin
            reg_write(partition_address(0, 'h14), 32'((1 << lanes) - 1), slave_error);
          end
        end
        begin
          // CLEAR decided at the refusal edge, DRAIN one edge before it; the
          // access phase is sampled two pclk periods after setup
          wait (apb_start_count != marker);
          access_cycle  = cycle_after(2.0 * APB_PERIOD_NS);
          decide_cycle  = access_cycle + APB_DECIDE_EDGES;
          refusal_cycle = decide_cycle + ((kind == 0) ? 0 : 1);
          raise_at      = refusal_cycle - BIST_REFUSAL_EDGES - 1;
          if (raise_at <= cycle + 1) begin
            fail($sformatf("BIST race %0d: request edge %0d already passed", kind, raise_at));
          end

          // No idle near the refusal edge, so that edge is seen exactly
          plan[0].delete();
          plan_idle(0, 1);
          for (longint at = cycle + 3; at < refusal_cycle - 5; at++) begin
            plan_update(0, make_update(TENANT, 0, 0, 0, 0, 1));
          end
          for (int round = 0; round < 40; round++) begin
            plan_idle(0, 1);
            for (int step = 0; step < 15; step++) begin
              plan_update(0, make_update(TENANT, 0, 0, 0, 0, 1));
            end
          end
          do begin
            @(posedge core_clk);
            #(core_period_ns * 0.37);
          end while (cycle < raise_at);
          raise_cycle = cycle;
          bist_req = 1'b1;
        end
      join
      if (access_cycle != apb_access_cycle) begin
        fail($sformatf("BIST race %0d: access edge predicted at %0d, seen at %0d", kind, access_cycle,
                       apb_access_cycle));
      end
      refusal_edges(0, raise_cycle, TENANT, mode_low, mode_high);
      color_logging[0] = 1'b0;
      check_refusal_edge(mode_low, mode_high, raise_cycle);
      decide_cycle = apb_access_cycle + APB_DECIDE_EDGES;
      $display("BIST race %0s: decided %0d to %0d edges from the refusal edge, PSLVERR %0d",
               (kind == 0) ? "CLEAR" : "DRAIN", decide_cycle - mode_high, decide_cycle - mode_low, slave_error);
      if (decide_cycle - mode_high < -2 || decide_cycle - mode_low > 1) begin
        fail($sformatf("BIST race %0d: access decided %0d to %0d edges from the refusal edge, outside -2 to 1", kind,
                       decide_cycle - mode_high, decide_cycle - mode_low));
      end

      finish_bist_run(raise_cycle);

      // Refused, or accepted and then either executed or reported dropped
      read_ok(partition_address(0, 'h00), data);
      if (kind == 0) begin
        records = index_records[0][1][77][REASON_HOST_CLEAR] - records;
        if (slave_error && (records != 0 || data[3])) begin
          fail($sformatf("CLEAR refused at BIST entry: %0d records, STATUS %08h", records, data));
        end
        if (!slave_error && (records + int'(data[3]) != 1)) begin
          fail($sformatf("CLEAR accepted at BIST entry: %0d records, STATUS %08h", records, data));
        end
        model.clear_expected[0][1].delete();
      end
      expect_read(partition_address(0, 'h14), 32'h0, "DRAIN after BIST");
      write_ok(partition_address(0, 'h04), 32'h0);
      for (int lane = 0; lane < lanes; lane++) begin
        model.drain_open[0][lane] = 1'b0;
      end
      set_region(0, METER_LANE, TENANT, entry);
    end
  endtask

  // A BUCKET read of partition 0 decided a few cycles before the refusal
  // edge, after a core reset and with every pipe idle, so that the refill
  // timer, the slot parity and the sweeps all run from the reset. In the
  // phase chosen the read waits for a host slot, the last refill takes the
  // final cycle with maintenance enabled and is alone in the lanes, and the
  // read is never issued. It must end with PSLVERR. The cycle at which it
  // ends is printed, since the interface leaves it free.
  localparam int WITHDRAW_PHASE  = 5;
  localparam int WITHDRAW_OFFSET = 1;

  task automatic withdrawn_at_entry(int phase, int offset);
    longint      reference;
    longint      access_cycle;
    longint      decide_cycle;
    longint      refusal_cycle;
    longint      raise_at;
    logic [31:0] data;
    bit          slave_error;
    int          edges;

    all_idle();
    wait_cycles(40);
    core_reset_pulse();
    reference = reset_release_cycle;
    wait_init(0);

    // Access edge whose decision falls offset edges before a refusal edge
    // of the wanted phase
    edges = 0;
    do begin
      @(posedge pclk);
      access_cycle  = cycle_after(3.0 * APB_PERIOD_NS);
      decide_cycle  = access_cycle + APB_DECIDE_EDGES;
      refusal_cycle = decide_cycle + offset;
      edges++;
    end while ((refusal_cycle - reference) % REFILL_PERIOD != phase && edges < 200);
    raise_at = refusal_cycle - BIST_REFUSAL_EDGES - 1;

    fork
      reg_read(bucket_address(0, 9), data, slave_error);
      begin
        do begin
          @(posedge core_clk);
          #(core_period_ns * 0.37);
        end while (cycle < raise_at);
        bist_req = 1'b1;
      end
    join
    if (edges >= 200 || access_cycle != apb_access_cycle) begin
      fail($sformatf("withdrawn access: access edge predicted at %0d, seen at %0d", access_cycle, apb_access_cycle));
    end
    $display("BIST entry: BUCKET read decided %0d edges before the refusal edge in refill phase %0d, PSLVERR %0d, ended %0d edges after it",
             offset, phase, slave_error, apb_end_cycle - refusal_cycle);
    if (!slave_error) begin
      fail($sformatf("BUCKET read decided %0d edges before BIST entry: no PSLVERR", offset));
    end

    finish_bist_run(refusal_cycle);
    expect_read(partition_address(0, 'h00), 32'h0, "STATUS after the withdrawn access");
  endtask

  task automatic test_bist();
    longint raise_cycle;
    longint mode_low;
    longint mode_high;
    string stuck_text;
    string stuck_low_text;
    bit stuck [PIPES][MACROS];
    bit stuck_low [PIPES][MACROS];
    int stuck_count;
    int stuck_low_count;
    longint request_cycle;
    longint ack_cycle;
    longint bist_cycles;
    logic [31:0] data;
    bit slave_error;
    bit pipes [PIPES];

    stuck_text = "";
    void'($value$plusargs("stuck_macro=%s", stuck_text));
    stuck_count = mark_stuck_macros(stuck_text, stuck);
    if (stuck_text.len() > 0) begin
      $display("stuck bit planted in %0d macros (%s)", stuck_count, stuck_text);
      if (stuck_count == 0) begin
        fail($sformatf("+stuck_macro=%s names no macro the bench knows", stuck_text));
      end
    end

    // A bit stuck at 0 is found only by the r1 reads of elements 2 and 4
    stuck_low_text = "";
    void'($value$plusargs("stuck_low_macro=%s", stuck_low_text));
    if (stuck_low_text.len() > 0) begin
      stuck_low_count = mark_stuck_macros(stuck_low_text, stuck_low);
      $display("stuck-at-0 bit planted in %0d macros (%s)", stuck_low_count, stuck_low_text);
      if (stuck_low_count == 0) begin
        fail($sformatf("+stuck_low_macro=%s names no macro the bench knows", stuck_low_text));
      end
      stuck_count = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          stuck[pipe][macro] |= stuck_low[pipe][macro];
          stuck_count += stuck[pipe][macro];
        end
      end
    end

    // Metered traffic on pipes 0 and 7. The others count in lanes 0 and 1
    // only, so that every macro of session 1 holds data when the run starts,
    // and their meter tells refused updates from counted ones.
    traffic_everywhere();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe == 0 || pipe == 7) begin
        set_tenant(pipe, 0, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
        out_percent[pipe] = 0;
      end else begin
        set_region(pipe, 0, 0, region_entry(0, 511, 1'b1));
        set_region(pipe, 1, 0, region_entry(0, 511, 1'b1));
        set_region(pipe, METER_LANE, 0, region_entry(0, 255, 1'b1));
      end
      tenant_pool[pipe] = {0};
    end
    tready_percent = 0;
    for (int port = 0; port < 64; port++) begin
      plan_update(0, make_update(0, port, 0, port, 0, 1));
    end
    wait_cycles(100);

    // Stalled drain, then clears left waiting at BIST entry
    if (!$test$plusargs("bist_plain")) begin
      write_ok(partition_address(0, 'h14), 32'h4);
      model.drain_open[0][2] = 1'b1;
      wait_cycles(300);
      for (int index = 0; index < 3; index++) begin
        bit clear_error;
        post_clear(0, 2, 64 + index, clear_error);
      end
      read_ok(partition_address(0, 'h18), data);
      model.clears_optional(0);
    end

    // Request in mid-traffic, 0.37 of a cycle after an edge
    color_log[0].delete();
    color_logging[0] = 1'b1;
    @(posedge core_clk);
    #(core_period_ns * 0.37);
    raise_cycle = cycle;
    bist_req = 1'b1;
    @(posedge core_clk);
    request_cycle = cycle;
    tready_percent = 50;
    wait_cycles(300);
    expect_error(counter_address(0, 0, 1), 1'b0, "counter peek during BIST");
    expect_error(region_address(1, 0, 1), 1'b1, "region write during BIST");
    expect_error(partition_address(2, 'h14), 1'b1, "drain write during BIST");
    read_ok(partition_address(0, 'h00), data);
    if (!data[1]) begin
      fail($sformatf("STATUS %08h during BIST: bist_mode not seen", data));
    end
    expect_read(top_address('h08), 32'h1, "BIST_STATUS during BIST");

    refusal_edges(0, raise_cycle, 0, mode_low, mode_high);
    color_logging[0] = 1'b0;
    check_refusal_edge(mode_low, mode_high, raise_cycle);
    while (bist_ack !== 1'b1 && cycle < request_cycle + 60000) begin
      @(posedge core_clk);
    end
    ack_cycle = cycle;
    if (bist_ack !== 1'b1) begin
      fail("bist_ack never rose");
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      model.bist_wipe(pipe, ack_cycle - 40);
      tenant_pool[pipe].delete();
      out_percent[pipe] = 100;
    end
    // The acknowledge is seen one edge after the edge that raised it
    bist_cycles = ack_cycle - 1 - request_cycle;
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles != BIST_RUN_CYCLES - ((lanes == 2) ? BIST_SESSION_CYCLES : 0)) begin
      fail($sformatf("BIST run of %0d cycles at the ports, expected %0d", bist_cycles,
                     BIST_RUN_CYCLES - ((lanes == 2) ? BIST_SESSION_CYCLES : 0)));
    end
    read_ok(top_address('h0C), data);
    if (longint'(data) != bist_cycles - BIST_PORT_CYCLES) begin
      fail($sformatf("BIST_CYCLES %0d against %0d seen at the ports, expected %0d less", data, bist_cycles,
                     BIST_PORT_CYCLES));
    end
    expect_read(top_address('h08), 32'h6, "BIST_STATUS with bist_ack");
    drop_bist_req();
    while (bist_ack !== 1'b0) begin
      @(posedge core_clk);
    end
    expect_read(top_address('h08), 32'h4, "BIST_STATUS after BIST");

    // Results of all 192 macros
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        bit present;
        present = (macro < 4 * lanes) || (macro >= 16 && macro <= 18) || (macro >= 19 && macro < 19 + lanes) || macro == 23;
        read_ok(partition_address(pipe, 'h100 + 4 * macro), data);
        if (!present) begin
          if (data !== 32'h0) begin
            fail($sformatf("pipe %0d macro %0d absent but BIST_RESULT %08h", pipe, macro, data));
          end
        end else if (stuck[pipe][macro]) begin
          if (data !== 32'hC000_0000) begin
            fail($sformatf("pipe %0d macro %0d with bit 5 stuck: BIST_RESULT %08h, expected c0000000", pipe, macro, data));
          end
        end else if (data !== 32'h8000_0000) begin
          fail($sformatf("pipe %0d macro %0d: BIST_RESULT %08h, expected 80000000", pipe, macro, data));
        end
      end
    end

    // Status after BIST, dropped clears, fresh tables
    read_ok(partition_address(0, 'h00), data);
    if (data[3] !== (model.clears_pending(0, 2, 1'b0) > 0)) begin
      fail($sformatf("STATUS[3] %0d with %0d clears without a record", data[3], model.clears_pending(0, 2, 1'b0)));
    end
    write_ok(partition_address(0, 'h04), 32'h0);
    expect_read(partition_address(0, 'h00), 32'h0, "STATUS after STATUS_CLEAR");
    for (int lane = 0; lane < lanes; lane++) begin
      model.clear_expected[0][lane].delete();
      model.drain_open[0][lane] = 1'b0;
    end
    if (stuck_count == 0) begin
      check_clean(0);
      check_clean(7);
    end

    // Tables again, counted traffic after BIST
    set_tenant(7, 0, 0, 511, 0, 511, 0, 511, 0, 511, 0, 255);
    tenant_pool[7] = {0};
    out_percent[7] = 0;
    wait_cycles(500);
    all_idle();
    wait_cycles(40);
    pipes = '{default: 1'b0};
    pipes[7] = 1'b1;
    if (stuck_count == 0) begin
      drain_and_check(pipes);
      check_events(0, 1'b0);
      check_events(7, 1'b1);
      bist_entry_races();
      withdrawn_at_entry(WITHDRAW_PHASE, WITHDRAW_OFFSET);
    end
  endtask

  // --------------------------------------------------------------------------
  // Meter: refill and update right behind a host bucket write
  // --------------------------------------------------------------------------
  // WDATA_HI must already hold the high word
  task automatic write_bucket_low(int pipe, int bucket, logic [63:0] word);
    longint start_cycle;
    start_cycle = cycle;
    model.write_bucket(pipe, bucket, word, start_cycle, start_cycle + 100000);
    write_ok(bucket_address(pipe, bucket), word[31:0]);
    model.bucket_writes[pipe][model.bucket_writes[pipe].size() - 1].end_cycle = apb_end_cycle;
  endtask

  // Tokens after one update, as the marker takes them
  function automatic int replay_color(ref int committed, ref int peak, input int length);
    if (peak < length) begin
      return COLOR_RED;
    end
    peak -= length;
    if (committed < length) begin
      return COLOR_YELLOW;
    end
    committed -= length;
    return COLOR_GREEN;
  endfunction

  // Every bucket uses profile 0 (rates 1000, bursts 1,024 bytes) until it is
  // written. The refill times follow from the reset and are first confirmed
  // by probe colors with idles every 7 cycles. The test then writes bucket B
  // with profile 1 (rates 20,000) and tokens Tc 0, Tp 10,000 just before the
  // idle triple that carries B's refill. Whatever the host-slot parity, the
  // write takes the first or second idle and the refill the next one, 3
  // cycles later. A probe of 5,000 bytes is red on the old tokens, yellow on
  // the written ones and green only after a refill with the new profile.
  task automatic refill_behind_write(int pipe);
    localparam logic [63:0] PROFILE_SMALL = {16'd4, 16'd4, 16'd1000, 16'd1000};
    localparam logic [63:0] PROFILE_LARGE = {16'd256, 16'd256, 16'd20000, 16'd20000};

    // The refill timer starts from 0 when the partition leaves reset, at
    // the 5th edge after core_rst_n rises, and raises a ticket in the cycle
    // after edges 36 + 32n. Initialization ends 137 cycles after the reset,
    // at edge 142, so the first ticket kept is raised after edge 164 and
    // refills bucket 0. The idle that the top samples at edge 164 is the
    // first that can carry it.
    localparam int REFILL_READY_EDGE = 164;

    logic [63:0] written;
    logic [63:0] word;
    longint      estimate;
    longint      reference;
    longint      ready;
    longint      origin;
    longint      last_idle;
    longint      previous_idle;
    longint      attempt_start;
    longint      access_cycle;
    longint      arrival;
    longint      target;
    longint      probe_at;
    int          observed;
    int          first_color;
    int          committed;
    int          peak;
    bit          seen [BUCKETS];
    bit          hit;
    bit          slave_error;

    set_region(pipe, METER_LANE, 0, region_entry(0, 255, 1'b1));
    write_profile(pipe, 0, PROFILE_SMALL);
    write_profile(pipe, 1, PROFILE_LARGE);

    // Refills of the next buckets against the fixed schedule. A bucket is
    // numbered by its ticket since the reset.
    estimate = (cycle - reset_release_cycle - REFILL_READY_EDGE) / REFILL_PERIOD;
    color_log[pipe].delete();
    color_logging[pipe] = 1'b1;
    for (int gap = 0; gap < 40; gap++) begin
      plan_idle(pipe, 1);
      for (int step = 1; step <= 6; step++) begin
        plan_update(pipe, make_update(0, 0, 0, 0, int'((estimate + step) % BUCKETS), 1000));
      end
    end
    wait_plans();

    seen          = '{default: 1'b0};
    observed      = 0;
    last_idle     = -1;
    previous_idle = -1;
    foreach (color_log[pipe][position]) begin
      color_entry_t entry;
      entry = color_log[pipe][position];
      if (!entry.valid) begin
        previous_idle = last_idle;
        last_idle     = entry.at;
      end else if (entry.data[15:0] == 16'd1000 && entry.color == COLOR_GREEN && !seen[entry.data[23:16]]) begin
        longint bucket;
        seen[entry.data[23:16]] = 1'b1;
        if (previous_idle >= 0 && last_idle - previous_idle == 7) begin
          // The ticket of this bucket was not ready at the idle before
          bucket = estimate + ((int'(entry.data[23:16]) - estimate % BUCKETS + BUCKETS) % BUCKETS);
          ready  = reset_release_cycle + REFILL_READY_EDGE + REFILL_PERIOD * bucket;
          if (ready <= previous_idle || ready > last_idle) begin
            fail($sformatf("pipe %0d bucket %0d refilled at the idle of edge %0d, expected from edge %0d", pipe,
                           bucket % BUCKETS, last_idle, ready));
          end
          observed++;
        end
      end
    end
    $display("refill schedule: %0d refills seen", observed);
    if (observed < 3) begin
      fail($sformatf("refill schedule on pipe %0d: %0d refills seen", pipe, observed));
      color_logging[pipe] = 1'b0;
      return;
    end

    // Idle triples just ahead of every ticket
    reference             = estimate;
    origin                = reset_release_cycle + REFILL_READY_EDGE + REFILL_PERIOD * reference - 1;
    pattern_kind[pipe]    = PATTERN_REFILL;
    pattern_origin[pipe]  = origin;
    pattern_target[pipe]  = int'((reference + 128) % BUCKETS);
    pattern_probing[pipe] = 1'b0;
    generator[pipe]       = GEN_PATTERN;
    written = bucket_word(0, 10000, 1);
    write_ok(partition_address(pipe, 'h0C), written[63:32]);

    // A start edge whose access is decided 4 to 10 cycles ahead of a triple.
    // The transfer starts at the next pclk edge and its access phase is
    // sampled two periods later.
    forever begin
      @(posedge pclk);
      access_cycle = cycle_after(3.0 * APB_PERIOD_NS);
      arrival      = access_cycle + APB_DECIDE_EDGES + RING_HOP_EDGES * pipe;
      target       = reference + (arrival + 4 - origin + REFILL_PERIOD - 1) / REFILL_PERIOD;
      if (origin + REFILL_PERIOD * (target - reference) <= arrival + 10) begin
        break;
      end
    end
    attempt_start         = cycle;
    pattern_target[pipe]  = int'(target % BUCKETS);
    pattern_probing[pipe] = 1'b1;
    write_bucket_low(pipe, int'(target % BUCKETS), written);
    pattern_probing[pipe] = 1'b0;
    wait_cycles(COLOR_LATENCY + 4);
    if (access_cycle != apb_access_cycle) begin
      fail($sformatf("pipe %0d bucket write: access edge predicted at %0d, seen at %0d", pipe, access_cycle,
                     apb_access_cycle));
    end

    // First probe of the target that is not red
    hit         = 1'b0;
    first_color = -1;
    probe_at    = 0;
    foreach (color_log[pipe][position]) begin
      color_entry_t entry;
      entry = color_log[pipe][position];
      if (entry.at > attempt_start && entry.valid && entry.data[15:0] == 16'(PROBE_LENGTH) &&
          int'(entry.data[23:16]) == int'(target % BUCKETS) && entry.color != COLOR_RED && first_color < 0) begin
        first_color = entry.color;
        probe_at    = entry.at;
      end
    end
    if (first_color < 0) begin
      fail($sformatf("pipe %0d bucket %0d: written tokens never seen by a probe", pipe, target % BUCKETS));
    end else begin
      hit = first_color == COLOR_GREEN && probe_at == origin + REFILL_PERIOD * (target - reference) + 7;
      $display("refill behind write: bucket %0d, first probe %0s at triple offset %0d", target % BUCKETS,
               (first_color == COLOR_GREEN) ? "green" : "yellow", probe_at - origin - REFILL_PERIOD * (target - reference));
    end
    generator[pipe] = GEN_IDLE;
    wait_cycles(COLOR_LATENCY + 4);
    if (!hit) begin
      fail($sformatf("pipe %0d: no refill landed 3 cycles behind a bucket write", pipe));
      color_logging[pipe] = 1'b0;
      return;
    end

    // Tokens from the write, one refill with profile 1, then the probes
    committed = 20000;
    peak      = 30000;
    foreach (color_log[pipe][position]) begin
      color_entry_t entry;
      entry = color_log[pipe][position];
      if (entry.at >= probe_at && entry.valid && int'(entry.data[23:16]) == int'(target % BUCKETS)) begin
        int expected;
        expected = replay_color(committed, peak, int'(entry.data[15:0]));
        if (entry.color != expected) begin
          fail($sformatf("pipe %0d bucket %0d probe at edge %0d: color %0d, expected %0d", pipe, target % BUCKETS,
                         entry.at, entry.color, expected));
        end
      end
    end
    peek_word(bucket_address(pipe, int'(target % BUCKETS)), word, slave_error);
    if (slave_error || word !== bucket_word(committed, peak, 1)) begin
      fail($sformatf("pipe %0d bucket %0d after the refill behind its write: %016h, expected %016h", pipe,
                     target % BUCKETS, word, bucket_word(committed, peak, 1)));
    end
    void'(model.check_bucket_peek(pipe, int'(target % BUCKETS), word, apb_start_cycle, 1'b0));
    color_logging[pipe] = 1'b0;
  endtask

  // Every idle is followed by updates of one bucket at distances 1 to 7, so
  // whichever host slot takes the write, its first update is exactly 1 cycle
  // behind it and must already see the written tokens.
  task automatic update_behind_write(int pipe);
    logic [63:0] written;
    logic [63:0] word;
    longint      start;
    longint      previous_at;
    bit          previous_valid;
    bit          landed;
    int          bucket;
    int          committed;
    int          peak;
    int          behind;
    bit          slave_error;

    bucket = int'(((cycle - init_end_min) / REFILL_PERIOD + 128) % BUCKETS);
    write_profile(pipe, 2, PROFILE_HOLD);
    written = bucket_word(0, 60000, 2);
    write_ok(partition_address(pipe, 'h0C), written[63:32]);
    pattern_kind[pipe]    = PATTERN_WRITE;
    pattern_origin[pipe]  = cycle;
    pattern_target[pipe]  = bucket;
    pattern_probing[pipe] = 1'b1;
    generator[pipe]       = GEN_PATTERN;
    color_log[pipe].delete();
    color_logging[pipe] = 1'b1;
    wait_cycles(40);
    start = cycle;
    write_bucket_low(pipe, bucket, written);
    generator[pipe] = GEN_IDLE;
    wait_cycles(COLOR_LATENCY + 4);

    landed         = 1'b0;
    behind         = 0;
    committed      = 0;
    peak           = 60000;
    previous_valid = 1'b1;
    previous_at    = 0;
    foreach (color_log[pipe][position]) begin
      color_entry_t entry;
      entry = color_log[pipe][position];
      if (entry.at > start && entry.valid && int'(entry.data[23:16]) == bucket &&
          entry.data[15:0] == 16'(CHASE_LENGTH)) begin
        if (!landed && entry.color != COLOR_RED) begin
          landed = 1'b1;
          if (previous_valid) begin
            fail($sformatf("pipe %0d bucket %0d: first update with the written tokens at edge %0d is not 1 cycle behind an idle",
                           pipe, bucket, entry.at));
          end
        end
        if (landed) begin
          int expected;
          expected = replay_color(committed, peak, CHASE_LENGTH);
          behind++;
          if (entry.color != expected) begin
            fail($sformatf("pipe %0d bucket %0d update at edge %0d behind the write: color %0d, expected %0d",
                           pipe, bucket, entry.at, entry.color, expected));
          end
        end
      end
      previous_valid = entry.valid;
      previous_at    = entry.at;
    end
    if (!landed || behind < 7) begin
      fail($sformatf("pipe %0d bucket %0d: %0d updates seen behind the write", pipe, bucket, behind));
    end
    peek_word(bucket_address(pipe, bucket), word, slave_error);
    if (slave_error || word !== bucket_word(committed, peak, 2)) begin
      fail($sformatf("pipe %0d bucket %0d after updates behind its write: %016h, expected %016h", pipe, bucket, word,
                     bucket_word(committed, peak, 2)));
    end
    void'(model.check_bucket_peek(pipe, bucket, word, apb_start_cycle, 1'b0));
    color_logging[pipe] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test: profile rewrite under traffic
  // --------------------------------------------------------------------------
  task automatic test_profile();
    int estimate;
    int pipe;
    pipe = 2;
    tready_percent = 100;
    write_profile(pipe, 0, {16'd80, 16'd40, 16'd900, 16'd500});
    set_region(pipe, METER_LANE, 0, region_entry(0, 255, 1'b1));
    generator[pipe] = GEN_IDLE;

    for (int round = 0; round < 200; round++) begin
      estimate = int'((cycle - init_end_min) / REFILL_PERIOD) % BUCKETS;
      for (int position = 0; position < 15; position++) begin
        int bucket;
        int length;
        bucket = (estimate + random.range(-2, 2) + BUCKETS) % BUCKETS;
        length = random.range(20, 300);
        plan_update(pipe, make_update(0, 0, 0, 0, bucket, length));
      end
      plan_idle(pipe, 1);
      if (round == 60) begin
        fork
          write_profile(pipe, 0, {16'd60, 16'd30, 16'd2100, 16'd1300});
        join_none
      end
      if (round == 130) begin
        fork
          write_profile(pipe, 0, {16'd100, 16'd50, 16'd300, 16'd200});
        join_none
      end
      wait_cycles(16);
    end
    wait_plans();
    wait_cycles(40);
    for (int sample = 0; sample < 8; sample++) begin
      estimate = int'((cycle - init_end_min) / REFILL_PERIOD) % BUCKETS;
      check_bucket(pipe, (estimate + BUCKETS - 20 - 5 * sample) % BUCKETS, 1'b1);
    end
    check_events(pipe, 1'b1);

    refill_behind_write(6);
    update_behind_write(6);
    check_events(6, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Scan enable outside scan test
  // --------------------------------------------------------------------------
  // The functional and memory test constraints drop the scan inputs' checks,
  // which holds only while scan_en is low whenever test_mode is low and
  // from bist_req to bist_ack. A run whose request is withdrawn still
  // finishes, so the window then stays open until a core reset.
  bit memory_test   = 1'b0;
  bit scan_en_fault = 1'b0;

  always @(posedge core_clk) begin
    bit forbidden;
    if (bist_ack === 1'b1 || core_rst_n === 1'b0) begin
      memory_test = 1'b0;
    end else if (bist_req === 1'b1) begin
      memory_test = 1'b1;
    end
    forbidden = test_mode !== 1'b1 || memory_test;
    if (forbidden && scan_en !== 1'b0) begin
      if (!scan_en_fault) begin
        fail($sformatf("scan_en is %b with test_mode %b%s", scan_en, test_mode,
                       memory_test ? " during a memory test" : ""));
      end
      scan_en_fault = 1'b1;
    end else begin
      scan_en_fault = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Test: spill duty at its bound
  // --------------------------------------------------------------------------
  localparam int     DUTY_WINDOW      = 131072;
  localparam int     DUTY_BOUND       = 110592;
  localparam int     DUTY_HEADROOM    = 279620;
  localparam longint DUTY_LEAD_CYCLES = 131072;
  localparam int     DUTY_CLEARS      = 128;

  int     duty_limit;
  bit     duty_counted [DUTY_WINDOW];
  int     duty_sum;
  int     duty_peak;
  longint duty_edge;
  longint duty_first;
  bit     duty_was_ready;
  longint duty_stall_starts [$];
  bit     duty_feeding;
  longint duty_fed;

  // Drain laps of the merge sources
  bit     duty_bus_on;
  bit     duty_lap_on [PIPES][COUNTER_LANES];
  bit     duty_lap_ended [PIPES][COUNTER_LANES];
  int     duty_lap_first [PIPES][COUNTER_LANES];
  int     duty_lap_records [PIPES][COUNTER_LANES];
  longint duty_lap_beat [PIPES][COUNTER_LANES];
  longint duty_restarts;

  // Host read-and-clears of the lane under test
  bit     duty_clearing;
  int     duty_clear_index;
  longint duty_clear_ends [$];
  longint duty_clears_posted;
  longint duty_clears_refused;
  longint duty_clears_seen_at_refusal;
  longint duty_clear_log [$];

  // The host keeps spill_tready low whenever one more counted stall cycle
  // (spill_tvalid high, spill_tready low) leaves every window of
  // DUTY_WINDOW edges at or below duty_limit. It assumes spill_tvalid high
  // in the coming cycle, so it can only stall less than the limit allows.
  function automatic bit duty_ready(bit stalled);
    bit ready;
    duty_sum = duty_sum - int'(duty_counted[duty_edge % DUTY_WINDOW]) + int'(stalled);
    duty_counted[duty_edge % DUTY_WINDOW] = stalled;
    if (duty_sum > duty_peak) begin
      duty_peak = duty_sum;
    end
    if (stalled && duty_first < 0) begin
      duty_first = cycle;
    end
    duty_edge++;
    ready = duty_sum - int'(duty_counted[duty_edge % DUTY_WINDOW]) + 1 > duty_limit;
    if (!ready && duty_was_ready) begin
      duty_stall_starts.push_back(cycle + 1);
    end
    duty_was_ready = ready;
    return ready;
  endfunction

  task automatic duty_host_start(int limit);
    for (int slot = 0; slot < DUTY_WINDOW; slot++) begin
      duty_counted[slot] = 1'b0;
    end
    duty_sum       = 0;
    duty_peak      = 0;
    duty_edge      = 0;
    duty_first     = -1;
    duty_was_ready = 1'b1;
    duty_limit     = limit;
    duty_stall_starts.delete();
    duty_host      = 1'b1;
  endtask

  // One idle cycle in 16, the highest rate a pipe may offer. Every update
  // carries the hot flow, and tenant, port and class turn over so that
  // lanes 1 to 3 spread the same updates over all their counters.
  task automatic duty_feed(int pipe, int flow, int length);
    int step;
    step = 0;
    while (duty_feeding) begin
      if (plan[pipe].size() < 32) begin
        plan_idle(pipe, 1);
        repeat (15) begin
          plan_update(pipe, make_update(step % TENANTS, (step / 512) % 64, (step / 64) % 8, flow, 0, length));
          step++;
        end
        duty_fed += 15;
      end
      @(posedge core_clk);
    end
  endtask

  // Every counter of a loaded lane is non-zero at its visit, so a drain lap
  // has 512 records. At least six of them wait in the lane queue and the
  // first merge stage while the lane is busy, so the lap has ended when its
  // 507th record is taken, and a DRAIN write then restarts the lane before
  // its records run out. The record just before the lap's first, or 1,200
  // beats without a record, also end it, in case a zero counter shortened
  // the lap.
  function automatic void duty_lap_record(int pipe, int lane, int index);
    if (!duty_lap_on[pipe][lane]) begin
      return;
    end
    duty_lap_records[pipe][lane]++;
    duty_lap_beat[pipe][lane] = beats;
    if (duty_lap_records[pipe][lane] <= 0) begin
      return;
    end
    if (duty_lap_first[pipe][lane] < 0) begin
      duty_lap_first[pipe][lane] = index;
    end
    if (index == (duty_lap_first[pipe][lane] + COUNTERS - 1) % COUNTERS || duty_lap_records[pipe][lane] >= COUNTERS - 5) begin
      duty_lap_on[pipe][lane]    = 1'b0;
      duty_lap_ended[pipe][lane] = 1'b1;
    end
  endfunction

  // Records of the last lap still to come are counted off first
  function automatic void duty_lap_start(int pipe, int lane);
    int left;
    left = (duty_lap_ended[pipe][lane] && duty_lap_records[pipe][lane] > 0) ?
           COUNTERS - duty_lap_records[pipe][lane] : 0;
    if (left < 0 || left > 5) begin
      left = 0;
    end
    duty_lap_on[pipe][lane]      = 1'b1;
    duty_lap_ended[pipe][lane]   = 1'b0;
    duty_lap_first[pipe][lane]   = -1;
    duty_lap_records[pipe][lane] = -left;
    duty_lap_beat[pipe][lane]    = beats;
  endfunction

  // Lanes of a pipe whose lap has ended
  function automatic int duty_lap_mask(int pipe);
    int mask;
    mask = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (duty_lap_on[pipe][lane] && beats - duty_lap_beat[pipe][lane] > 1200) begin
        duty_lap_on[pipe][lane]    = 1'b0;
        duty_lap_ended[pipe][lane] = 1'b1;
      end
      if (duty_lap_ended[pipe][lane]) begin
        mask |= 1 << lane;
      end
    end
    return mask;
  endfunction

  // The host's clears must stay within 128 in any window. A clear refused
  // for want of a place waits for the next host-clear record of the lane.
  function automatic bit duty_clear_allowed(int pipe);
    longint seen;
    seen = index_records[pipe][0][duty_clear_index][REASON_HOST_CLEAR];
    while (duty_clear_ends.size() > 0 && duty_clear_ends[0] <= cycle - DUTY_WINDOW) begin
      void'(duty_clear_ends.pop_front());
    end
    if (!duty_clearing || duty_clear_ends.size() >= DUTY_CLEARS) begin
      return 1'b0;
    end
    if (duty_clears_refused > 0 && seen == duty_clears_seen_at_refusal) begin
      return 1'b0;
    end
    return duty_clears_posted - seen < 8;
  endfunction

  // Most clears posted in any window, against the duty's 128. Past the
  // bound the ready cycles of a window hold fewer transfers than that.
  function automatic void duty_clear_report();
    int peak;
    int first;
    peak  = 0;
    first = 0;
    foreach (duty_clear_log[last]) begin
      while (duty_clear_log[last] - duty_clear_log[first] >= DUTY_WINDOW) begin
        first++;
      end
      if (last - first + 1 > peak) begin
        peak = last - first + 1;
      end
    end
    $display("duty: %0d clears of counter %0d posted, %0d refused, at most %0d in a window; %0d drain restarts",
             duty_clears_posted, duty_clear_index, duty_clears_refused, peak, duty_restarts);
    if (peak > DUTY_CLEARS) begin
      fail($sformatf("duty: host posted %0d clears in a window, more than %0d", peak, DUTY_CLEARS));
    end
    if (duty_limit <= DUTY_BOUND && peak < DUTY_CLEARS) begin
      fail($sformatf("duty: host posted at most %0d clears in a window, not the %0d of the duty", peak, DUTY_CLEARS));
    end
  endfunction

  // One process owns the bus while the duty runs. A DRAIN write goes out
  // only when a lap has ended, because blind rewrites of pipes 6 and 7 took
  // two transfers in three and left the clears 49 a window. Clears can only
  // be taken in the ready cycles of a window, 20,480 at the bound, which is
  // room for about 150 transfers.
  task automatic duty_bus(int clear_pipe);
    bit slave_error;
    while (duty_bus_on) begin
      int pipe_found;
      int mask;
      pipe_found = -1;
      mask       = 0;
      for (int pipe = 0; pipe < PIPES && pipe_found < 0; pipe++) begin
        mask = duty_lap_mask(pipe);
        if (mask != 0) begin
          pipe_found = pipe;
        end
      end
      if (pipe_found >= 0) begin
        for (int lane = 0; lane < lanes; lane++) begin
          if (mask[lane]) begin
            duty_lap_start(pipe_found, lane);
          end
        end
        write_ok(partition_address(pipe_found, 'h14), 32'(mask));
        duty_restarts++;
      end else if (duty_clear_allowed(clear_pipe)) begin
        longint seen;
        seen = index_records[clear_pipe][0][duty_clear_index][REASON_HOST_CLEAR];
        post_clear(clear_pipe, 0, duty_clear_index, slave_error);
        if (slave_error) begin
          duty_clears_refused++;
          duty_clears_seen_at_refusal = seen;
        end else begin
          duty_clears_posted++;
          duty_clear_ends.push_back(apb_end_cycle);
          duty_clear_log.push_back(apb_end_cycle);
        end
      end else begin
        @(posedge core_clk);
      end
    end
  endtask

  // Every merge source is busy with due records, so pipe 0 lane 0 gets
  // 1/4 x 1/2 x 1/5 = 1/40 of the beats. The counters of every other lane
  // are all non-zero and drain: pipes 1 to 7 carry random traffic of 64
  // tenants with an idle every other cycle, and the updates of pipe 0
  // spread over lanes 1 to 3. Pipes 6 and 7 drain from the start and pipes
  // 0 to 5 from stall 2, and every lane is restarted as its lap ends, until
  // the hot counter is spilled. Pipe 0 updates one lane 0 counter at 15 in 16
  // cycles with 65,535 bytes, so both its fields pass threshold within 12
  // updates of each other. The host stalls as long as the duty allows,
  // which from the first record on gives one stall of 110,592 cycles and
  // 20,480 ready cycles in every window. One long stall is the worst
  // placement because no record leaves for the longest time, and the hot
  // counter passes threshold 18,000 cycles into stall 2, just after the
  // sweep has passed it and stopped at a due counter. Every other counter
  // of lane 0 is then raw-written past threshold, so the hot counter waits
  // behind about 500 due counters while it keeps counting. From then on the
  // host also posts read-and-clears to lane 0, up to the duty's 128 in any
  // window, which take their queue places ahead of the sweep. The hot
  // counter starts one lead of updates below threshold and is updated until
  // well past the cycle at which it would wrap without a spill.
  task automatic test_duty();
    localparam int PIPE   = 0;
    localparam int HOT    = 5;
    localparam int FIRST  = 16;
    bit          pipes [PIPES];
    int          stall;
    longint unsigned start_packets;
    longint      threshold_cycle;
    longint      hammer_start;
    longint      hammer_end;
    longint      backlog_start;
    longint      backlog_end;
    longint      backlog_stall;
    longint      clear_cycle;
    longint      share_beats;
    longint      share_records;
    logic [63:0] due_word;
    logic [31:0] data;
    bit          pushed [FIRST + 1];
    int          waiting;
    int          ahead;
    int          cleared;
    longint unsigned hot_value;
    longint      window_beats_at [2];
    longint      window_lane_at [2];

    stall = DUTY_BOUND;
    void'($value$plusargs("duty_stall=%d", stall));
    watchdog_cycles = cycle + 8 * longint'(DUTY_WINDOW);
    tready_percent  = 100;

    // Regions of all 64 tenants cover every counter of lanes 1 to 3, and
    // lane 0 maps a flow to the same counter for every tenant. The meter
    // lane stays disabled, so every color is 3.
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        set_region(pipe, 0, tenant, region_entry(0, COUNTERS - 1, 1'b1));
        if (lanes > 1) set_region(pipe, 1, tenant, region_entry(0, COUNTERS - 1, 1'b1));
        if (lanes > 2) set_region(pipe, 2, tenant, region_entry(64 * (tenant % 8), 64 * (tenant % 8) + 63, 1'b1));
        if (lanes > 3) set_region(pipe, 3, tenant, region_entry(8 * tenant, 8 * tenant + 7, 1'b1));
      end
    end

    // Hot counter one lead below threshold
    start_packets = PACKET_THRESHOLD - DUTY_LEAD_CYCLES / 16 * 15;
    raw_write_counter(PIPE, 0, HOT, counter_word(start_packets, start_packets * 65535));

    // Background load in pipes 1 to 7
    for (int lane = 1; lane < lanes; lane++) begin
      model.drain_open[PIPE][lane] = 1'b1;
    end
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      generator[pipe]      = GEN_RANDOM;
      idle_phase[pipe]     = random.below(16);
      idle_period[pipe]    = 2;
      out_percent[pipe]    = 0;
      repeat_percent[pipe] = 0;
      length_low[pipe]     = 0;
      length_high[pipe]    = 1500;
      tenant_pool[pipe].delete();
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        tenant_pool[pipe].push_back(tenant);
      end
      for (int lane = 0; lane < lanes; lane++) begin
        model.drain_open[pipe][lane] = 1'b1;
      end
    end
    wait_cycles(2000);
    duty_restarts = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        duty_lap_on[pipe][lane]    = 1'b0;
        duty_lap_ended[pipe][lane] = (pipe >= 6);
      end
    end
    duty_clearing       = 1'b0;
    duty_clears_posted  = 0;
    duty_clears_refused = 0;
    duty_clear_ends.delete();
    duty_clear_log.delete();
    duty_bus_on = 1'b1;
    fork
      duty_bus(PIPE);
    join_none
    wait_cycles(2000);

    // Host at the duty from here on; stall k starts at first + k windows
    duty_host_start(stall);
    while (duty_first < 0) @(posedge core_clk);
    $display("duty: host stalls %0d of every %0d cycles from cycle %0d", stall, DUTY_WINDOW, duty_first);

    // The hot counter passes threshold 18,000 cycles into stall 2
    threshold_cycle = duty_first + 2 * longint'(DUTY_WINDOW) + 18000;
    hammer_start    = threshold_cycle - DUTY_LEAD_CYCLES;
    hammer_end      = threshold_cycle + 2 * longint'(DUTY_WINDOW) + DUTY_WINDOW / 4;
    while (cycle < hammer_start) @(posedge core_clk);
    duty_fed     = 0;
    duty_feeding = 1'b1;
    fork
      duty_feed(PIPE, HOT, 65535);
    join_none

    // Backlog: due counters just past the hot one, a lap for the sweep to
    // clear what fits and stop, then every remaining counter of the lane
    while (duty_stall_starts.size() < 3) @(posedge core_clk);
    backlog_stall = duty_stall_starts[2];
    backlog_start = cycle;
    fork
      begin
        while (cycle < backlog_stall) @(posedge core_clk);
        window_beats_at[0] = beats;
        window_lane_at[0]  = lane_beats[PIPE][0];
        while (cycle < backlog_stall + DUTY_WINDOW) @(posedge core_clk);
        window_beats_at[1] = beats;
        window_lane_at[1]  = lane_beats[PIPE][0];
      end
    join_none

    // Drains of pipes 0 to 5 fill their queues and the merge first, so
    // that lane 0 clears only what its own queue and buffer hold. From
    // here on every lane but the one under test drains without a break.
    for (int lane = 1; lane < lanes; lane++) begin
      duty_lap_start(PIPE, lane);
    end
    write_ok(partition_address(PIPE, 'h14), 32'(((1 << lanes) - 1) & ~1));
    for (int pipe = 1; pipe < 6; pipe++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        duty_lap_start(pipe, lane);
      end
      write_ok(partition_address(pipe, 'h14), 32'((1 << lanes) - 1));
    end
    wait_cycles(200);
    due_word = counter_word(PACKET_THRESHOLD + 1, 'h123);
    write_ok(partition_address(PIPE, 'h0C), due_word[63:32]);
    for (int offset = 1; offset <= FIRST; offset++) begin
      int index;
      index = (HOT + offset) % COUNTERS;
      write_ok(counter_address(PIPE, 0, index), due_word[31:0]);
      model.raw_write_counter(PIPE, 0, index, due_word, model.narrow_packets(PIPE, 0, index),
                              model.narrow_bytes(PIPE, 0, index));
    end
    wait_cycles(9000);
    cleared = 0;
    for (int offset = 1; offset <= FIRST; offset++) begin
      read_ok(counter_address(PIPE, 0, (HOT + offset) % COUNTERS), data);
      pushed[offset] = (data == 32'h0);
      cleared += pushed[offset];
    end
    waiting = -1;
    for (int offset = 1; offset <= FIRST; offset++) begin
      if (!pushed[offset] && (offset == 1 ? pushed[FIRST] : pushed[offset - 1])) begin
        waiting = (HOT + offset) % COUNTERS;
      end
    end
    if (cleared == 0 || cleared == FIRST || waiting < 0) begin
      fail($sformatf("duty: sweep of pipe %0d lane 0 cleared %0d of %0d due counters with no waiting point",
                     PIPE, cleared, FIRST));
    end
    for (int offset = FIRST + 1; offset < COUNTERS; offset++) begin
      int index;
      index = (HOT + offset) % COUNTERS;
      write_ok(counter_address(PIPE, 0, index), due_word[31:0]);
      model.raw_write_counter(PIPE, 0, index, due_word, model.narrow_packets(PIPE, 0, index),
                              model.narrow_bytes(PIPE, 0, index));
    end
    backlog_end = cycle;
    ahead = (HOT - waiting + COUNTERS) % COUNTERS;

    // The host's own clears go to a counter that the sweep has already
    // cleared, so that none of them takes a sweep record away
    duty_clear_index = -1;
    for (int offset = 1; offset <= FIRST; offset++) begin
      if (pushed[offset] && duty_clear_index < 0) begin
        duty_clear_index = (HOT + offset) % COUNTERS;
      end
    end
    duty_clearing = (duty_clear_index >= 0);
    $display("duty: stall 2 from cycle %0d, hot counter due near cycle %0d, backlog written from %0d to %0d",
             backlog_stall, threshold_cycle, backlog_start, backlog_end);
    $display("duty: sweep waits at counter %0d, %0d due counters ahead of hot counter %0d", waiting, ahead, HOT);
    if (backlog_end >= backlog_stall + stall) begin
      fail($sformatf("duty: backlog written after stall 2 ended (cycle %0d)", backlog_stall + stall));
    end

    // Share of lane 0 while the hot counter waits. With every source busy
    // the round robins give it exactly one beat in 40.
    share_beats   = beats;
    share_records = lane_beats[PIPE][0];
    while (index_records[PIPE][0][HOT][REASON_THRESHOLD] == 0 && cycle < hammer_end) @(posedge core_clk);
    clear_cycle   = cycle;
    share_beats   = beats - share_beats;
    share_records = lane_beats[PIPE][0] - share_records;
    if (index_records[PIPE][0][HOT][REASON_THRESHOLD] == 0) begin
      $display("duty: no record of the hot counter within %0d cycles of threshold", clear_cycle - threshold_cycle);
    end else begin
      $display("duty: hot counter record out %0d cycles after threshold, of the %0d before it wraps",
               clear_cycle - threshold_cycle, DUTY_HEADROOM);
    end
    $display("duty: pipe %0d lane 0 sent %0d of %0d beats meanwhile, one in %0.2f", PIPE, share_records, share_beats,
             (share_records == 0) ? 0.0 : real'(share_beats) / real'(share_records));
    if (share_records > 0 && 100 * share_beats < 3950 * share_records) begin
      fail($sformatf("duty: pipe %0d lane 0 took %0d of %0d beats, more than its 1/40 share", PIPE, share_records,
                     share_beats));
    end

    // Lane 0 in the window that holds ready period 2
    if (clear_cycle >= backlog_stall + DUTY_WINDOW) begin
      $display("duty: pipe %0d lane 0 sent %0d of %0d beats in the window of stall 2", PIPE,
               window_lane_at[1] - window_lane_at[0], window_beats_at[1] - window_beats_at[0]);
    end

    // Traffic stops after the hammer; then the host releases
    while (cycle < hammer_end) @(posedge core_clk);
    duty_feeding = 1'b0;
    duty_clearing = 1'b0;
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      generator[pipe] = GEN_IDLE;
    end
    wait_plans();
    duty_bus_on = 1'b0;
    wait_cycles(2000);
    duty_clear_report();
    $display("duty: %0d hot updates, host stall peak %0d in a window of %0d, %0d stalls", duty_fed, duty_peak,
             DUTY_WINDOW, duty_stall_starts.size());
    if (duty_peak != stall) begin
      fail($sformatf("duty: stall peak %0d, expected %0d", duty_peak, stall));
    end
    duty_host = 1'b0;

    // Exact counts in every lane of every pipe after a final drain
    pipes = '{default: 1'b1};
    drain_and_check(pipes);
    if (model.count_packets[PIPE][0][HOT] != start_packets + longint'(duty_fed)) begin
      fail($sformatf("duty: hot counter %0d counted %0d packets, %0d written and %0d updates", HOT,
                     model.count_packets[PIPE][0][HOT], start_packets, duty_fed));
    end
    if (index_records[PIPE][0][HOT][REASON_THRESHOLD] != 1) begin
      fail($sformatf("duty: hot counter %0d has %0d threshold records", HOT,
                     index_records[PIPE][0][HOT][REASON_THRESHOLD]));
    end
    hot_value = longint'(threshold_value[PIPE][0][HOT][19:0]);
    $display("duty: hot counter cleared at %0d packets, %0d below the wrap", hot_value, PACKET_MASK - hot_value);

    // No error events, no lost record, no uncorrectable flag
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      check_events(pipe, 1'b1);
      expect_read(partition_address(pipe, 'h00), 32'h0, $sformatf("pipe %0d STATUS", pipe));
      for (int lane = 0; lane < lanes; lane++) begin
        expect_read(partition_address(pipe, 'h2C + 'h10 * lane), 32'h0,
                    $sformatf("pipe %0d lane %0d UNCORR_FIRST", pipe, lane));
      end
    end
    check_spill_beats();
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle > watchdog_cycles);
    $display("ERROR: watchdog after %0d core cycles", cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) * 1000 + longint'(test_name.len()));
    update_random = new(longint'(seed) * 1000 + 500 + longint'(test_name.len()));
    sink_random   = new(longint'(seed) * 1000 + 700 + longint'(test_name.len()));
    lanes  = COUNTER_LANES;
    model  = new(lanes);

    cycle            = 0;
    bench_errors     = 0;
    checking         = 1'b0;
    core_in_reset    = 1'b1;
    reset_window     = 0;
    tready_percent   = 100;
    beats            = 0;
    spill_ignore     = 0;
    apb_busy         = 1'b0;
    apb_transfers    = 0;
    apb_start_count  = 0;
    latency_min      = 1000;
    latency_max      = 0;
    counting_offered = 1'b0;
    held_valid       = 1'b0;
    bist_req         = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    core_rst_n       = 1'b0;
    presetn          = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      generator[pipe]      = GEN_IDLE;
      idle_phase[pipe]     = 0;
      idle_period[pipe]    = 16;
      run_length[pipe]     = 0;
      out_percent[pipe]    = 100;
      repeat_percent[pipe] = 0;
      length_low[pipe]     = 0;
      length_high[pipe]    = 100;
      offered[pipe]        = 0;
      delivered[pipe]      = 0;
      color_logging[pipe]  = 1'b0;
      ignoring[pipe]       = 1'b0;
      upd_valid[pipe]      = 1'b0;
      upd_data[pipe]       = '0;
      for (int position = 0; position < 8; position++) begin
        recent[pipe][position] = '0;
      end
      for (int tenant = 0; tenant < TENANTS; tenant++) begin
        region_busy[pipe][tenant] = 1'b0;
      end
      for (int position = 0; position < HISTORY; position++) begin
        history[pipe][position] = '{default: '0};
      end
    end

    start_up();
    read_ok(top_address('h04), data);
    if (data[2:0] < 2 || data[2:0] > 4 || data[7:4] != 4'd8) begin
      fail($sformatf("CONFIG %08h", data));
    end else begin
      lanes = int'(data[2:0]);
      model.lanes = lanes;
    end

    case (test_name)
      "workload":   test_workload();
      "hazards":    test_hazards();
      "relocation": test_relocation();
      "spill":      test_spill();
      "ecc":        test_ecc();
      "resets":     test_resets();
      "apb_reset":  test_apb_reset();
      "bist":       test_bist();
      "profile":    test_profile();
      "duty":       test_duty();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(COLOR_LATENCY + 4);
    $display("test %s seed %0d: %0d core cycles, %0d APB transfers, %0d spill beats, %0d errors",
             test_name, seed, cycle, apb_transfers, beats, total_errors());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  end

endmodule
