// ============================================================================
// macro_faults.svh
// Plantable cell faults of the macro models
// ============================================================================

  localparam int ADDRESS_BITS = $clog2(WORDS);

  // --------------------------------------------------------------------------
  // Instance match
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

  function automatic logic path_holds(input string path, input string text);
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

  // Commas separate several texts, and any one of them selects the macro
  function automatic logic path_contains(input string path_text, input string text_given);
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

  // --------------------------------------------------------------------------
  // Planted faults
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] stuck_mask;
  logic [WIDTH-1:0] stuck_low_mask;
  logic [WIDTH-1:0] no_rise_mask;
  logic [WIDTH-1:0] no_fall_mask;
  logic [WIDTH-1:0] coupling_mask;
  int               transition_word;
  int               aggressor_word;
  int               victim_word;
  int               decoder_word;
  int               alias_word;
  bit               decoder_open;
  bit               cell_faults;

  function automatic bit word_valid(input int word);
    return word >= 0 && word < WORDS;
  endfunction

  function automatic bit bit_valid(input int index);
    return index >= 0 && index < WIDTH;
  endfunction

  initial begin
    string stuck_macro;
    int    stuck_bit;
    string path;
    string text;
    int    fault_bit;
    stuck_mask     = '0;
    stuck_low_mask = '0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      if (path_contains($sformatf("%m"), stuck_macro) && stuck_bit >= 0 && stuck_bit < WIDTH) begin
        stuck_mask[stuck_bit] = 1'b1;
        $display("%m: data bit %0d stuck at 1", stuck_bit);
      end
    end
    if ($value$plusargs("stuck_low_macro=%s", stuck_macro) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      if (path_contains($sformatf("%m"), stuck_macro) && stuck_bit >= 0 && stuck_bit < WIDTH) begin
        stuck_low_mask[stuck_bit] = 1'b1;
        $display("%m: data bit %0d stuck at 0", stuck_bit);
      end
    end

    // Transition faults of one cell
    path            = $sformatf("%m");
    no_rise_mask    = '0;
    no_fall_mask    = '0;
    transition_word = -1;
    fault_bit       = -1;
    if ($value$plusargs("transition_word=%d", transition_word) && $value$plusargs("transition_bit=%d", fault_bit) &&
        word_valid(transition_word) && bit_valid(fault_bit)) begin
      if ($value$plusargs("no_rise_macro=%s", text) && path_contains(path, text)) begin
        no_rise_mask[fault_bit] = 1'b1;
        $display("%m: bit %0d of word %0d cannot rise", fault_bit, transition_word);
      end
      if ($value$plusargs("no_fall_macro=%s", text) && path_contains(path, text)) begin
        no_fall_mask[fault_bit] = 1'b1;
        $display("%m: bit %0d of word %0d cannot fall", fault_bit, transition_word);
      end
    end

    // Inversion coupling between two words at one bit
    coupling_mask  = '0;
    aggressor_word = -1;
    victim_word    = -1;
    fault_bit      = -1;
    if ($value$plusargs("coupling_macro=%s", text) && path_contains(path, text) &&
        $value$plusargs("aggressor_word=%d", aggressor_word) && $value$plusargs("victim_word=%d", victim_word) &&
        $value$plusargs("coupling_bit=%d", fault_bit) &&
        word_valid(aggressor_word) && word_valid(victim_word) && aggressor_word != victim_word && bit_valid(fault_bit)) begin
      coupling_mask[fault_bit] = 1'b1;
      $display("%m: a rise of bit %0d in word %0d inverts it in word %0d", fault_bit, aggressor_word, victim_word);
    end

    // Address decoder faults
    decoder_word = -1;
    alias_word   = -1;
    decoder_open = 1'b0;
    if ($value$plusargs("decoder_word=%d", decoder_word) && word_valid(decoder_word)) begin
      if ($value$plusargs("open_macro=%s", text) && path_contains(path, text)) begin
        decoder_open = 1'b1;
        $display("%m: address %0d selects no word", decoder_word);
      end
      else if ($value$plusargs("alias_macro=%s", text) && path_contains(path, text) &&
               $value$plusargs("alias_word=%d", alias_word) && word_valid(alias_word) && alias_word != decoder_word) begin
        $display("%m: address %0d selects word %0d", decoder_word, alias_word);
      end
      else begin
        alias_word = -1;
      end
    end

    cell_faults = no_rise_mask != '0 || no_fall_mask != '0 || coupling_mask != '0 || decoder_open || alias_word >= 0;
  end

  // --------------------------------------------------------------------------
  // Access with cell faults
  // --------------------------------------------------------------------------
  // The models take this path only where a cell fault is planted, so that
  // every other instance keeps its plain access statements.
  function automatic int decoded_word(input logic [ADDRESS_BITS-1:0] address);
    if (decoder_open && int'(address) == decoder_word) begin
      return -1;
    end
    if (alias_word >= 0 && int'(address) == decoder_word) begin
      return alias_word;
    end
    return int'(address);
  endfunction

  // An address that selects no word reads as ones, since no cell pulls its
  // bit lines down from the precharge.
  function automatic logic [WIDTH-1:0] faulty_read(input logic [ADDRESS_BITS-1:0] address);
    logic [WIDTH-1:0] value;
    int               word;
    if ($isunknown(address)) begin
      value = 'x;
    end else begin
      word  = decoded_word(address);
      value = word < 0 ? '1 : memory[word];
    end
    return (value | stuck_mask) & ~stuck_low_mask;
  endfunction

  task automatic faulty_write(input logic [ADDRESS_BITS-1:0] address, input logic [WIDTH-1:0] data,
                              input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] old_value;
    logic [WIDTH-1:0] new_value;
    int               word;
    if ($isunknown(address)) begin
      return;
    end
    word = decoded_word(address);
    if (word < 0) begin
      return;
    end
    old_value = memory[word];
    new_value = (old_value & ~mask) | (data & mask);

    if (word == transition_word) begin
      for (int index = 0; index < WIDTH; index++) begin
        if (no_rise_mask[index] && old_value[index] === 1'b0) begin
          new_value[index] = 1'b0;
        end
        if (no_fall_mask[index] && old_value[index] === 1'b1) begin
          new_value[index] = 1'b1;
        end
      end
    end
    memory[word] <= new_value;

    if (word == aggressor_word) begin
      for (int index = 0; index < WIDTH; index++) begin
        if (coupling_mask[index] && old_value[index] === 1'b0 && new_value[index] === 1'b1) begin
          memory[victim_word][index] <= ~memory[victim_word][index];
        end
      end
    end
  endtask
