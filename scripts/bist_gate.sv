// ============================================================================
// bist_gate.sv
// BIST run of all macros on the routed netlists
// ============================================================================

`timescale 1ns/1ps

module bist_gate;

  import ctr_model_pkg::PIPES;
  import ctr_model_pkg::MACROS;
  import ctr_model_pkg::partition_address;
  import ctr_model_pkg::top_address;

  localparam real CORE_PERIOD_NS    = 0.69;
  localparam real APB_PERIOD_NS     = 10.0;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam int  SCAN_WIDTH        = 110;
  localparam int  CYCLE_LIMIT       = 20000;
  localparam int  PORT_CYCLES       = 5;
  localparam int  ACK_TIMEOUT       = 60000;
  localparam int  APB_TIMEOUT       = 3000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                  core_clk = 1'b0;
  logic                  core_rst_n;
  logic [PIPES-1:0]      upd_valid;
  logic [51:0]           upd_data [PIPES];
  logic [PIPES-1:0]      color_valid;
  logic [1:0]            color_value [PIPES];
  logic                  spill_tvalid;
  logic                  spill_tready;
  logic [127:0]          spill_tdata;
  logic                  pclk = 1'b0;
  logic                  presetn;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [19:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  scan_clk = 1'b0;
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic                  bist_req;
  logic                  bist_ack;

  ctr_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .upd0_valid   (upd_valid[0]),
    .upd0_data    (upd_data[0]),
    .upd1_valid   (upd_valid[1]),
    .upd1_data    (upd_data[1]),
    .upd2_valid   (upd_valid[2]),
    .upd2_data    (upd_data[2]),
    .upd3_valid   (upd_valid[3]),
    .upd3_data    (upd_data[3]),
    .upd4_valid   (upd_valid[4]),
    .upd4_data    (upd_data[4]),
    .upd5_valid   (upd_valid[5]),
    .upd5_data    (upd_data[5]),
    .upd6_valid   (upd_valid[6]),
    .upd6_data    (upd_data[6]),
    .upd7_valid   (upd_valid[7]),
    .upd7_data    (upd_data[7]),
    .color0_valid (color_valid[0]),
    .color0_value (color_value[0]),
    .color1_valid (color_valid[1]),
    .color1_value (color_value[1]),
    .color2_valid (color_valid[2]),
    .color2_value (color_value[2]),
    .color3_valid (color_valid[3]),
    .color3_value (color_value[3]),
    .color4_valid (color_valid[4]),
    .color4_value (color_value[4]),
    .color5_valid (color_valid[5]),
    .color5_value (color_value[5]),
    .color6_valid (color_valid[6]),
    .color6_value (color_value[6]),
    .color7_valid (color_valid[7]),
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
  // Clocks and edge count
  // --------------------------------------------------------------------------
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  longint edges = 0;

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  int errors = 0;

  function automatic void fail(string text);
    $display("bist_gate: ERROR %s", text);
    errors++;
  endfunction

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  task automatic apb_access(input logic [19:0] address, output logic [31:0] data, output bit slave_error);
    int waited;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    apb_pwdata  <= '0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    data        = apb_prdata;
    slave_error = apb_pslverr !== 1'b0;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("read of %05h never completed", address));
      data = 'x;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [19:0] address, output logic [31:0] data);
    bit slave_error;
    apb_access(address, data, slave_error);
    if (slave_error) begin
      fail($sformatf("read of %05h: PSLVERR", address));
    end
  endtask

  // --------------------------------------------------------------------------
  // Planted faults
  // --------------------------------------------------------------------------
  // The macro models plant a fault where their instance path holds one of
  // the plusarg's comma-separated texts, with brackets read as underscores
  // and escapes and spaces left out, so the expected failures are found by
  // the same rule.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "[" || path[index] == "]") begin
        plain = {plain, "_"};
      end else if (path[index] != "\\" && path[index] != " ") begin
        plain = {plain, path.substr(index, index)};
      end
    end
    return plain;
  endfunction

  function automatic bit path_holds(string path, string text);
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

  function automatic bit path_contains(string path_text, string text_given);
    string path;
    string text;
    int    first;
    path  = plain_path(path_text);
    text  = plain_path(text_given);
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (index > first && path_holds(path, text.substr(first, index - 1))) begin
          return 1'b1;
        end
        first = index + 1;
      end
    end
    return 1'b0;
  endfunction

  // Macro numbers of the interface specification, section 5.4
  function automatic string macro_instance(int macro);
    if (macro < 16) begin
      return $sformatf("g_counter[%0d].u_lane.g_macro[%0d].u_sram.u_macro", macro / 4, macro % 4);
    end else if (macro < 18) begin
      return $sformatf("u_meter.g_bucket[%0d].u_bucket.u_macro", macro - 16);
    end else if (macro == 18) begin
      return "u_meter.u_profile.u_macro";
    end else if (macro < 23) begin
      return $sformatf("g_counter[%0d].u_lane.u_relocate.u_table.u_macro", macro - 19);
    end
    return "u_meter.u_relocate.u_table.u_macro";
  endfunction

  function automatic string macro_label(int macro);
    if (macro < 16) begin
      return $sformatf("counter lane %0d macro %0d", macro / 4, macro % 4);
    end else if (macro < 18) begin
      return $sformatf("bucket macro %0d", macro - 16);
    end else if (macro == 18) begin
      return "profile macro";
    end else if (macro < 23) begin
      return $sformatf("region table lane %0d", macro - 19);
    end
    return "region table meter";
  endfunction

  bit    planted [PIPES][MACROS];
  int    first_address [PIPES][MACROS];
  int    planted_count;

  // Each fault has its own first failing address under March C-. A macro
  // with faults that disagree on it is held to its fail flag alone.
  function automatic void plant(string text, int address);
    string path;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        path = $sformatf("bist_gate.dut.u_part%0d.%s", pipe, macro_instance(macro));
        if (path_contains(path, text)) begin
          if (!planted[pipe][macro]) begin
            first_address[pipe][macro] = address;
          end else if (first_address[pipe][macro] != address) begin
            first_address[pipe][macro] = -1;
          end
          planted[pipe][macro] = 1'b1;
        end
      end
    end
  endfunction

  function automatic int named_count(string text, string other_text);
    string path;
    int    count;
    count = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        path = $sformatf("bist_gate.dut.u_part%0d.%s", pipe, macro_instance(macro));
        count += path_contains(path, text) || path_contains(path, other_text);
      end
    end
    return count;
  endfunction

  function automatic string plusarg_text(string name);
    string text;
    text = "";
    void'($value$plusargs({name, "=%s"}, text));
    return text;
  endfunction

  function automatic int plusarg_number(string name);
    int number;
    number = -1;
    void'($value$plusargs({name, "=%d"}, number));
    return number;
  endfunction

  task automatic find_planted();
    string stuck_text;
    string stuck_low_text;
    string no_rise_text;
    string no_fall_text;
    string coupling_text;
    string alias_text;
    string open_text;
    int    stuck_bit;
    int    transition_word;
    int    victim_word;
    int    decoder_word;
    int    alias_word;
    int    count;

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        planted[pipe][macro]       = 1'b0;
        first_address[pipe][macro] = -1;
      end
    end

    // Stuck bits in every word
    stuck_text     = plusarg_text("stuck_macro");
    stuck_low_text = plusarg_text("stuck_low_macro");
    stuck_bit      = plusarg_number("stuck_bit");
    if (stuck_bit >= 0 || stuck_text.len() > 0 || stuck_low_text.len() > 0) begin
      plant(stuck_text, 0);
      plant(stuck_low_text, 0);
      count = named_count(stuck_text, stuck_low_text);
      $display("bist_gate: stuck bit %0d expected in %0d macros (stuck at 1 '%s', stuck at 0 '%s')",
               stuck_bit, count, stuck_text, stuck_low_text);
      if (count == 0) begin
        fail("the stuck texts name no macro");
      end
    end

    // Transition faults, found where the cell is read after its failed write
    no_rise_text    = plusarg_text("no_rise_macro");
    no_fall_text    = plusarg_text("no_fall_macro");
    transition_word = plusarg_number("transition_word");
    if (no_rise_text.len() > 0 || no_fall_text.len() > 0) begin
      plant(no_rise_text, transition_word);
      plant(no_fall_text, transition_word);
      count = named_count(no_rise_text, no_fall_text);
      $display("bist_gate: transition fault at word %0d bit %0d expected in %0d macros (no rise '%s', no fall '%s')",
               transition_word, plusarg_number("transition_bit"), count, no_rise_text, no_fall_text);
      if (count == 0) begin
        fail("the transition texts name no macro");
      end
    end

    // Coupling faults, found at the victim
    coupling_text = plusarg_text("coupling_macro");
    victim_word   = plusarg_number("victim_word");
    if (coupling_text.len() > 0) begin
      plant(coupling_text, victim_word);
      count = named_count(coupling_text, "");
      $display("bist_gate: coupling fault from word %0d to word %0d at bit %0d expected in %0d macros ('%s')",
               plusarg_number("aggressor_word"), victim_word, plusarg_number("coupling_bit"), count, coupling_text);
      if (count == 0) begin
        fail("the coupling text names no macro");
      end
    end

    // Decoder faults. An open address fails on its first read, and an alias
    // on the read of the higher of its two addresses that follows the first
    // write of 1 through either.
    alias_text   = plusarg_text("alias_macro");
    open_text    = plusarg_text("open_macro");
    decoder_word = plusarg_number("decoder_word");
    alias_word   = plusarg_number("alias_word");
    if (alias_text.len() > 0 || open_text.len() > 0) begin
      plant(open_text, decoder_word);
      plant(alias_text, decoder_word > alias_word ? decoder_word : alias_word);
      count = named_count(alias_text, open_text);
      $display("bist_gate: decoder fault at address %0d expected in %0d macros (alias of word %0d '%s', no word '%s')",
               decoder_word, count, alias_word, alias_text, open_text);
      if (count == 0) begin
        fail("the decoder texts name no macro");
      end
    end

    planted_count = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        planted_count += planted[pipe][macro];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    longint      request_edge;
    longint      ack_edge;
    longint      port_cycles;
    longint      release_edge;
    bit          slave_error;
    int          passed;
    int          reported;
    int          busy;
    int          polls;
    string       verdict;

    core_rst_n   = 1'b0;
    presetn      = 1'b0;
    upd_valid    = '0;
    spill_tready = 1'b1;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    bist_req     = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      upd_data[pipe] = '0;
    end
    find_planted();

    // Both resets at their minimum length
    #(APB_PERIOD_NS * APB_RESET_CYCLES + 0.3);
    presetn = 1'b1;
    #(CORE_PERIOD_NS * CORE_RESET_CYCLES - APB_PERIOD_NS * APB_RESET_CYCLES + 0.2);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // End of every initialization pass, then the configuration. The bridge
    // answers with PSLVERR until the core side is out of reset.
    polls = 0;
    do begin
      busy = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        apb_access(partition_address(pipe, 'h00), data, slave_error);
        if (slave_error || data[0] !== 1'b0) begin
          busy++;
        end
      end
      polls++;
    end while (busy > 0 && polls < 50);
    if (busy > 0) begin
      fail($sformatf("initialization still running in %0d partitions", busy));
    end
    apb_read(top_address('h04), data);
    if (data !== 32'h0000_0084) begin
      fail($sformatf("CONFIG %08h, expected 00000084 (eight partitions of four counter lanes)", data));
    end

    // Request between edges, acknowledge sampled on falling edges
    @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.37);
    request_edge = edges + 1;
    bist_req = 1'b1;
    do begin
      @(negedge core_clk);
    end while (bist_ack !== 1'b1 && edges < request_edge + ACK_TIMEOUT);
    ack_edge = edges;
    if (bist_ack !== 1'b1) begin
      fail($sformatf("bist_ack %b after %0d cycles", bist_ack, ACK_TIMEOUT));
    end
    port_cycles = ack_edge - request_edge;
    apb_read(top_address('h0C), data);
    $display("bist_gate: bist_req seen at edge %0d, bist_ack raised at edge %0d: %0d cycles, BIST_CYCLES %0d",
             request_edge, ack_edge, port_cycles, data);
    if (port_cycles >= CYCLE_LIMIT) begin
      fail($sformatf("BIST took %0d cycles, limit %0d", port_cycles, CYCLE_LIMIT));
    end
    if (longint'(data) != port_cycles - PORT_CYCLES) begin
      fail($sformatf("BIST_CYCLES %0d, expected %0d less than the %0d at the ports", data, PORT_CYCLES,
                     port_cycles));
    end
    apb_read(top_address('h08), data);
    if (data !== 32'h6) begin
      fail($sformatf("BIST_STATUS %08h with bist_ack, expected 00000006", data));
    end
    bist_req = 1'b0;
    release_edge = edges;
    do begin
      @(negedge core_clk);
    end while (bist_ack !== 1'b0 && edges < release_edge + 100);
    if (bist_ack !== 1'b0) begin
      fail("bist_ack still high 100 cycles after bist_req fell");
    end

    // Result of every macro, with the first failing address in [6:0]
    passed   = 0;
    reported = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        apb_read(partition_address(pipe, 'h100 + 4 * macro), data);
        if (data === 32'h8000_0000) begin
          verdict = "pass";
          passed++;
        end else if ((data & 32'hFFFF_FF80) === 32'hC000_0000) begin
          verdict = "fail";
          reported++;
        end else begin
          verdict = "bad";
        end
        $display("bist_gate: partition %0d macro %2d  BIST_RESULT %08h  %s  %s  %s", pipe, macro, data, verdict,
                 planted[pipe][macro] ? "planted" : "-      ", macro_label(macro));
        if (verdict == "bad") begin
          fail($sformatf("partition %0d macro %0d: BIST_RESULT %08h is neither 80000000 nor c00000xx",
                         pipe, macro, data));
        end else if (planted[pipe][macro] && verdict != "fail") begin
          fail($sformatf("partition %0d macro %0d: planted fault missed", pipe, macro));
        end else if (!planted[pipe][macro] && verdict != "pass") begin
          fail($sformatf("partition %0d macro %0d: failure reported, none planted", pipe, macro));
        end else if (planted[pipe][macro] && first_address[pipe][macro] >= 0 &&
                     int'(data[6:0]) != first_address[pipe][macro]) begin
          fail($sformatf("partition %0d macro %0d: first failing address %0d, expected %0d", pipe, macro,
                         data[6:0], first_address[pipe][macro]));
        end
      end
    end
    $display("bist_gate: %0d macros, %0d pass, %0d fail, %0d planted", PIPES * MACROS, passed, reported,
             planted_count);

    if (errors != 0) begin
      $display("BIST GATE FAIL: %0d errors", errors);
      $fatal(1, "bist_gate: %0d errors", errors);
    end
    $display("BIST GATE PASS: %0d cycles, %0d of %0d macros pass, %0d planted faults reported",
             port_cycles, passed, PIPES * MACROS, reported);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------
  // Registered outputs before the first clock edge. From an unknown start
  // they are X and nothing is printed.
  initial begin
    #(CORE_PERIOD_NS / 4.0);
    if (!$isunknown({spill_tdata, color_valid, spill_tvalid})) begin
      $display("bist_gate: start state at the ports: spill_tdata %032h, spill_tvalid %b, color_valid %08b",
               spill_tdata, spill_tvalid, color_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #200us;
    $display("BIST GATE FAIL: watchdog at %0t", $realtime);
    $fatal(1, "bist_gate: watchdog");
  end

endmodule
